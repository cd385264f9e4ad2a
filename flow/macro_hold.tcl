# ----------------------------------------------------------------------------
# macro_hold.tcl  Hold delay for macro inputs on short branches
# ----------------------------------------------------------------------------

# Each macro input that misses its hold margin is padded on the short branch
# of its worst hold path, ahead of general repair. A delay cell goes in ahead
# of the cell input nearest the macro whose setup slack pays for twice the
# delay still needed and the reserve, so that the long paths which share the
# last stretch to the macro's pin keep their slack. Repair pads at the pin
# itself: in r10 the
# base's worst setup path, from the hash through the director's index
# arithmetic, ended in three hold buffers at u_director.u_table0.u_macro's
# addr_in[2], put there for a path from the rebuild queue.
proc pad_macro_inputs {margin reserve cell rounds} {
  set padded 0
  set pins [get_pins -of_objects [get_cells -filter "is_memory"] -filter "direction == input && name != clk"]
  foreach pin $pins {
    for {set round 0} {$round < $rounds} {incr round} {
      set slack [get_property $pin slack_min]
      if {![string is double -strict $slack] || $slack >= $margin} {
        break
      }
      set need   [expr {$margin - $slack}]
      set path   [lindex [find_timing_paths -path_delay min -to $pin] 0]
      set target ""
      foreach point [lreverse [get_property $path points]] {
        set candidate [get_property $point pin]
        if {[get_property $candidate direction] ne "input"
            || [get_property [get_cells -of_objects $candidate] is_memory]} {
          continue
        }
        if {[get_property $candidate slack_max] >= $reserve + 2 * $need} {
          set target $candidate
          break
        }
      }
      if {$target eq ""} {
        break
      }
      insert_buffer -buffer_cell $cell -load_pins [list $target] -buffer_name macro_hold -net_name macro_hold_net
      incr padded
    }
  }
  return $padded
}
