=========================================
Gavia-FDU implementation plan
=========================================

.. sectnum::

Design
======

The flow owner and director unit (FDU) sits in each packet pipeline of a
clustered-firewall line card. It takes parsed descriptors from the parser on
its west edge, decides which card of the cluster owns each flow, and hands a
128-bit verdict to the session engine on its east edge. Owner-change
messages arrive over the backplane on its north edge, and their
acknowledgements leave there. Clocks, resets and scan enter on the south
edge. The block is implemented flat in ASAP7 as one sign-off level named
``fdu`` with top module ``fdu``, at 1.1 GHz, with about 50,000 standard cells
and 10 SRAM macros. Its ports, formats and behaviour are specified in the
interface specification, and this document gives the implementation that
meets it.

A descriptor passes the input stage, which puts the key in canonical order,
and the hash unit, which forms the 32-bit signature and the 16-bit director
hash. The issue stage then sends one operation per cycle into the memories.
A packet reads one bank of the flow owner cache and the active director
table in the same cycle. The decision logic compares the four ways, corrects
the set by writes still in flight, decides the verdict, and pushes any
install into the write queue. Verdicts leave in order through the verdict
queue. Owner changes cross from the backplane clock through an asynchronous
FIFO into the tracker, which holds each change until the earlier packets of
its flow have their verdicts and then issues it as a change operation
through the same path. Configuration descriptors use the same path and are
serializing.

Pipeline
========

One descriptor can be accepted in every cycle. The stages of the core
pipeline are listed below.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Stage
     - Work
   * - P0
     - Input register behind a two-entry skid buffer, descriptor kind decode
   * - P1
     - Canonical endpoint order (144-bit compare and swap)
   * - P2
     - Toeplitz partial sums, eight per signature bit
   * - P3
     - Final XOR, signature, director hash, tracker match
   * - P4
     - Issue: arbitration, macro inputs (captured by the macros' own input
       registers), director index
   * - P5
     - Macro read, four-way compare in each bank channel, director entry
       select
   * - P6
     - Bank select, correction by queued and in-flight writes, decision,
       victim choice, verdict build, write-queue push
   * - P7
     - Verdict queue, registered outputs

The latency from acceptance to verdict_valid is 7 cycles without contention,
against the limit of 10. A global registered stall holds P0 to P4 through
their clock-gate enables, and nothing after issue ever stalls. Issue
therefore reserves a verdict-queue slot for every operation that returns a
verdict and a write-queue slot for every operation that may write. The
reservations count every operation between P4 and the queues, plus one for
the registered stall. The write queue and the verdict queue have 8 entries
each. A queued write goes to its bank in any cycle in which that bank is not
being read.

Units
=====

Planned sizes
-------------

The units and their planning sizes are listed below. The core units (cache
channels, write queue, ordering, control) are split into modules by the
core's author. Hold buffers at the macro inputs, about 1,600 inputs with up
to five buffers each, come on top after placement.

.. list-table::
   :header-rows: 1
   :widths: 12 26 50 12

   * - Unit
     - Modules
     - Function
     - Cells
   * - Input
     - fdu_input
     - Skid buffer, canonical endpoint order, descriptor kind
     - 2,500
   * - Hash
     - fdu_hash
     - Keyed Toeplitz 320 to 32 bits (signature), keyed Toeplitz 32 to 16
       bits (director hash), seed registers
     - 22,000
   * - Cache
     - core
     - Four bank channels with set registers and compare, write queue,
       forwarding
     - 6,000
   * - Director
     - fdu_director, fdu_rebuild
     - Active and shadow read, rebuild engine with a 2,048-bit occupancy
       register and two read ports
     - 11,000
   * - Ordering
     - core
     - Tracker (depth 32), change operations, acknowledgements
     - 5,000
   * - Backplane
     - fdu_backplane, fdu_async_fifo
     - Two asynchronous FIFOs of 8 entries, credits, message codec
     - 3,500
   * - Control
     - core
     - Configuration, decision, verdict queue, reset clear
     - 2,500
   * - Total
     -
     -
     - 52,500

Cells at the first synthesis
----------------------------

The cells of each unit at the first synthesis are recorded below, together
with the tracker depth that the count sets. The rows are kept as a set and
are updated once that synthesis has run.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Unit
     - Cells at the first synthesis
   * - Input
     - to be measured at the first synthesis
   * - Hash
     - to be measured at the first synthesis
   * - Cache
     - to be measured at the first synthesis
   * - Director
     - to be measured at the first synthesis
   * - Ordering
     - to be measured at the first synthesis
   * - Backplane
     - to be measured at the first synthesis
   * - Control
     - to be measured at the first synthesis
   * - Total
     - to be measured at the first synthesis
   * - TRACKER_DEPTH chosen
     - to be set from the first synthesis

Tracker depth
-------------

The tracker depth TRACKER_DEPTH is the sizing parameter of the design. It
may take any value from 16 to 48 and is 32 at the start. After the first
synthesis it is set to the value that brings the total nearest 50,000 cells.
The ordering unit's 5,000 planned cells at depth 32 bound the cost of one
entry at about 156 cells, so the total moves by at most about 2,500 cells
between depths 16 and 32 and by as much again between 32 and 48. The depth
also bounds how many owner changes can be outstanding before lookups stall.

Memories
========

The unit holds 10 macros, listed below. Both macro types are abstract views
with a typical corner only, so every timing and power figure that rests on
them is an estimate.

.. list-table::
   :header-rows: 1
   :widths: 16 20 8 56

   * - Memory
     - Macro
     - Count
     - Mapping
   * - Flow owner cache
     - fakeram_256x128
     - 8
     - Bank b = set[1:0] is two macros. Macro 0 holds ways 0 and 1, macro 1
       ways 2 and 3, row = set[9:2], even way in bits [63:0]
   * - Director table
     - fakeram7_64x256
     - 2
     - One active and one shadow table, slot s in row s[10:5] at bits
       [8*s[4:0]+7 : 8*s[4:0]]

The macros have no write mask, so every cache write is a read-modify-write of
a 128-bit row. The partner entry comes from the operation's own P5 read,
corrected by forwarding from every later write to that row. A lookup reads
one bank, and queued writes use the banks in cycles in which they are not
read. Every lookup reads the active director table at P5 in parallel with
the cache. The rebuild engine writes the shadow table by read-modify-write
of its rows, two macro cycles each.

Both macro types are simulated in RTL and netlist runs with the project's
own models, which overwrite a row on a write. The platform's cache model ORs
the write data into the row, and the director macro has no model in the
platform.

Clocks, resets and modes
========================

Clocks
------

The two clocks are listed below. They are asynchronous to each other.

.. list-table::
   :header-rows: 1
   :widths: 14 16 16 54

   * - Clock
     - Functional
     - Shift
     - Domain
   * - clk
     - 909 ps
     - 10 ns
     - Descriptor and verdict links, core pipeline, tracker, director,
       core side of both FIFOs
   * - bp_clk
     - 1280 ps
     - 10 ns
     - Backplane links, receive FIFO write side, transmit FIFO read side,
       credit logic

Each FIFO crosses with Gray-coded pointers through two-stage synchronizers
(fdu_sync_bit). The crossings are bounded by maximum-delay constraints with
the hold check removed, and the bound is set with the constraints.

Resets
------

Each domain has an active-low reset port, and each reset reaches its domains
through fdu_reset_sync. That synchronizer asserts its first two stages
asynchronously and adds two plain stages, so the internal reset both asserts
and releases on a clock edge. Functional flip-flops use the synchronized
reset synchronously, because no ASAP7 scan flip-flop has an asynchronous
reset. The three instances are listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 14 14 48

   * - Instance
     - Port
     - Clock
     - Resets
   * - u_core_reset
     - rst_n
     - clk
     - Core pipeline, tracker, queues, configuration, status, seeds,
       director, core clear
   * - u_link_reset_bp
     - bp_rst_n
     - bp_clk
     - Backplane side of both FIFOs, transmit credit count, credit return
   * - u_link_reset_core
     - bp_rst_n
     - clk
     - Core side of both FIFOs, unknown-message counter

Every clock-gate enable is forced on while its domain is in reset, so that
stalled stages still take their reset. desc_ready is the registered ready
ANDed with the core reset and the clear, and bp_rx_credit is its register
ANDed with the link reset, so that no transfer completes on the edge at which
a reset takes effect. The reset and clear behaviour at the ports is given in
the interface specification, section Resets and the clear sequence.

Modes
-----

The sign-off modes are listed below. Every port is constrained in every
mode.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 60

   * - Mode
     - scan_en
     - test_mode
     - Use
   * - func
     - 0
     - 0
     - Functional operation at the full clock rates
   * - shift
     - 1
     - 1
     - Scan shift, both clocks at 10 ns

Test
====

Full scan uses 16 chains, balanced within each clock domain and never mixing
clk and bp_clk. The chains are stitched by location after the first global
placement. No chain ends on a synchronizer's first stage. How many of the 16
chains each domain takes follows from the flip-flop counts of the first
synthesis, and the bp_clk domain takes at least one. scan_out is tied to 0
in the RTL, and scan insertion connects the chains to the ports.

Clock gates are ICGx*_ASAP7_75t_R cells behind fdu_clock_gate, with their
test enable tied to scan_en. In test mode the macros' chip enables are held
off and the reset synchronizers pass the reset ports straight through.

Floorplan
=========

Area and utilization
--------------------

Utilization is the area of all standard cells, taps and macros, fill and
decap excluded, over the core area, measured on the final routed database.
Its target is 48%, so the core area is the final instance area divided by
0.48. The macro areas are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 25 10 35

   * - Macro
     - Size (um)
     - Count
     - Area (um2)
   * - fakeram_256x128
     - 16.72 x 84.00
     - 8
     - 11,235.8
   * - fakeram7_64x256
     - 33.25 x 46.80
     - 2
     - 3,112.2
   * - Total
     -
     - 10
     - 14,348.0

Taps at the kit's 25 um spacing, in about 580 rows, add at most about 9,000
cells of 0.029 um2, under 1% of the core area. They are counted in the
utilization.

Outline
-------

The core is a rectangle of about 2.14:1, so that after the east cut the
reduced outline is about 1.87:1 and both lie within 7% of 2:1. The outline
follows from the cell area, which the plan puts at 10,000 to 12,000 um2.
The derived sizes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Cell area (um2)
     - 10,000
     - 11,000
     - 12,000
   * - Core area at 48% (um2)
     - 50,725
     - 52,808
     - 54,892
   * - Core at 2.14:1 (um)
     - 329.5 x 154.0
     - 336.2 x 157.1
     - 342.7 x 160.2
   * - Reduced core at 55% (um)
     - 287.5 x 154.0
     - 293.4 x 157.1
     - 299.1 x 160.2
   * - East cut (um)
     - 41.9
     - 42.8
     - 43.6
   * - Rows left east of the macros after the cut (um)
     - 20.1
     - 19.2
     - 18.4

The cut keeps the height and scales the width by 48/55, which removes 12.7%
of it and gives the reduced aspect ratio 2.14 x 48/55 = 1.87. The bank row
and the east keep-out set a lower bound of 62 + 205.76 + 62 = 329.8 um on
the core width, so at the smallest cell area the width is held at 329.8 um
and utilization falls just below 48%. The final outline is set from the
area of the first placed netlist.

Macro placement
---------------

Macros stay in orientation R0 or MY, so their M4 pins on the long edge face a
logic channel. Each bank is a facing pair (MY macro, channel, R0 macro). The
compare, set, address and write-data registers of the bank and the hold
buffers of its macro inputs sit in its channel. The placement figures are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Item
     - Value
   * - Bank channel width
     - 18 um, which leaves 14 um of row between the 2 um row halos
   * - Bank pair width
     - 16.72 + 18 + 16.72 = 51.44 um
   * - Bank row
     - Four pairs abutting back to back, 205.76 um wide and 84 um high
   * - Bank row position
     - Flush with the south core edge, from 62 um east of the west core edge
       to 267.76 um
   * - Director pair width
     - 33.25 + 18 + 33.25 = 84.5 um, 46.8 um high
   * - Director pair position
     - Flush with the north core edge above banks 0 and 1
   * - Band between bank row and director pair
     - 23.2 to 29.4 um high, for the three outlines above
   * - East keep-out
     - No macro within 62 um of the east core edge

Abutting the banks back to back leaves no sliver of rows between them, and
the 14 um channel rows are wide enough for taps. The input and hash region
fills the west end and the band above it. The tracker and issue logic lie in
the band between the bank row and the director pair, with the rebuild engine
beside the director pair. The backplane FIFOs sit under their north pins east
of the director pair, and the decision logic and verdict queue lie in the
east. The read set, 256 bits, travels from the four bank channels to the
decision logic in the band north of the bank row, which is the densest
crossing of the floor.

Pins
----

The pins of each edge are listed below with the edge length they need. M4
and M5 both have a 48 nm track pitch, so every edge has ample tracks.

.. list-table::
   :header-rows: 1
   :widths: 12 44 10 34

   * - Edge
     - Ports
     - Pins
     - Placement
   * - West
     - desc_valid, desc_ready, desc_key, desc_meta
     - 386
     - Whole edge, about 0.4 um per pin
   * - East
     - verdict_valid, verdict_ready, verdict_data
     - 130
     - Move with the edge at the cut, in the same order
   * - North
     - bp_rx_valid, bp_rx_data, bp_rx_credit, bp_tx_valid, bp_tx_data,
       bp_tx_credit
     - 260
     - Above the FIFOs, east of the director pair
   * - South
     - clk, bp_clk, rst_n, bp_rst_n, scan_en, test_mode, scan_in,
       scan_out
     - 38
     - West of the bank row, which is flush with the south edge

Every north and south pin lies at least 10 um west of the reduced outline's
east edge, so that it keeps its coordinates at the cut. For the three
outlines above, that edge lies at 287.5, 293.4 and 299.1 um, which puts the
last north pin at 277.5, 283.4 and 289.1 um at most.

Layers
------

Signals route on M1 to M7. M8 and M9 carry power only, and the block's power
pins are on M9.

Outline reduction
=================

After the base closes, an east strip is cut so that utilization rises from
48% to 55% with the base's cell area. The core width shrinks by 12.7%,
about 43 um for a core 336 um wide. The scan-inserted netlist is frozen.
Placement, clock tree, routing, sizing and buffering may change. West, north
and south pins keep their coordinates, and east pins move with the edge in
the same order. The 62 um keep-out leaves at least 18 um of rows beside the
macros after the cut. The reduced layout is a variant ``reduced`` of the
same sign-off configuration with a frozen table, and it is proved equivalent
to the frozen netlist.

Timing budgets
==============

Conditions
----------

Setup is timed at the slow corner (SS, 0.63 V, 100 C) and hold at the slow
and fast corners. The timing conditions are listed below.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Condition
     - Value
   * - clk period
     - 909 ps
   * - bp_clk period
     - 1280 ps
   * - Uncertainty
     - 27 ps setup, 8 ps hold, every mode
   * - Derates
     - 5% early and late on cells and nets, 10% on the typical-only macros
   * - Insertion delay
     - At most 350 ps in each domain
   * - Skew
     - At most 80 ps in each domain
   * - SLVT cells
     - At most 28% of cells, LVT unrestricted
   * - Port drive and load
     - BUFx4_ASAP7_75t_L, 5 fF, minimum external delay 0 ps

Derived budgets
---------------

Port budgets count from the mean clock arrival at the registers, so the
insertion delay does not enter them. The budget of each path is
(period - external delay - uncertainty - setup) / 1.05, with a setup
allowance of 15 ps at a register and none at an output port. The derived
budgets are listed below, rounded down to 5 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 36

   * - Path
     - Period
     - External
     - Budget inside the block
   * - Register to register, clk
     - 909
     - 0
     - 825 ps
   * - desc_valid, desc_key, desc_meta to P0
     - 909
     - 360
     - 480 ps
   * - desc_ready register to port
     - 909
     - 360
     - 495 ps
   * - verdict_ready port to register
     - 909
     - 410
     - 435 ps
   * - verdict_valid, verdict_data register to port
     - 909
     - 410
     - 445 ps
   * - Register to register, bp_clk
     - 1280
     - 0
     - 1,175 ps
   * - bp_rx_valid, bp_rx_data, bp_tx_credit to register
     - 1280
     - 640
     - 565 ps
   * - bp_tx_valid, bp_tx_data, bp_rx_credit register to port
     - 1280
     - 700
     - 525 ps

Every port path therefore starts or ends at a register at its edge, with at
most an AND gate (desc_ready, bp_rx_credit) or a short enable (verdict_ready
at the verdict queue head) between.

Macro paths
-----------

The macro paths are listed below. The cache macro's typical view gives a
clock-to-data of 218 ps and a setup and hold of 50 ps, and the 10% derate
for a typical-only view raises them to 240 ps and 55 ps. These are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Path
     - Budget
   * - P4 issue logic to macro inputs
     - (909 - 27 - 55) / 1.05 = 785 ps
   * - P5 macro output to bank compare register
     - (909 - 27 - 15 - 240 - 80) / 1.05 = 520 ps, with 80 ps allowed for
       skew between the macro clock pins and the channel registers. The
       compare is designed to 500 ps
   * - Hold at a macro input
     - 55 ps + 8 ps uncertainty, met by up to five hold buffers in the
       channel

Power grid and IR drop
======================

The grid has M1 and M2 rails, M5 straps that also land on the macros' M4 pins,
and straps on M6 to M9. M8 and M9 carry power only, and the block's power pins
are on M9. The strap widths and pitches are set with the grid script once
the IR analysis of the first placed design is available.

The static IR drop is at most 3% of the supply on each rail, which is 21 mV
at the typical 0.7 V at which the drop is analysed. The drop of the block is
measured from its M9 pins, and the chip-level grid from the bumps to those
pins adds its own. The block's grid is therefore designed to half the limit,
1.5% (10.5 mV) per rail, which leaves the other half to the chip level. The
sign-off holds the block to the full 3%. The power figures for the analysis
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 40 15 15 30

   * - Load
     - Each
     - Count
     - Total
   * - Cache macro
     - 6 mW
     - 8
     - 48 mW
   * - Director macro
     - 4 mW
     - 2
     - 8 mW
   * - Standard cells
     -
     -
     - From the workload run's activity

The macro power alone is 56 mW, or 80 mA at 0.7 V, drawn mostly along the
south bank row, so the M5 straps over the bank row land on every cache
macro's pins.

Verification plan
=================

Testbench
---------

The self-checking testbench is written from the interface specification with
a reference model of its own, by an author other than the RTL's. It drives
the descriptor link, the verdict link and a model of the far end of both
backplane links, and checks every verdict and every backplane message. Its
runs, named by their plusargs, are listed below. They take 40 s together at
most in the simulator.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - test=workload
     - Sustained traffic. A phase of hits in every cycle, then a descriptor
       in every cycle with one in eight of a new flow and owner changes on the
       backplane, and a phase with bp_tx_credit withheld. Checks every
       acknowledgement against its bound and gives the activity for power
   * - test=rebuild
     - Membership of 32, then 31, then no cards, refused offsets and skips,
       32 cards with equal permutations, lookups and shadow reads during a
       rebuild
   * - test=core_reset
     - Core reset alone in mid-traffic with the receive FIFO full, the
       pipeline full and verdict_ready low, reset asserted in a transfer
       cycle, the first access after the clear, the resync
   * - test=link_reset
     - Link reset alone in mid-traffic with descriptors flowing, credit
       start-up and skew between the ends, the first access after it
   * - test=one_bank
     - Changes and installs all on bank 0 at full input load
   * - test=no_director
     - Traffic between a core reset and the first table swap
   * - test=changes
     - Two changes to one flow back to back with packets between, reuse of a
       tracker entry by a later change, epochs across the wrap, a full
       tracker
   * - test=moved
     - A moved flow kept through four installs into its set, status
       register 3 read back
   * - test=config
     - Every opcode and error code, a seed write followed by back-to-back
       packets of a new flow, configuration between packets
   * - test=stale
     - Hits on entries whose owner has left the membership
   * - test=random +seed=1
     - Random mix of packets, changes, configuration and resets
   * - test=random +seed=2
     - The same with another seed

The bench counts credits against the FIFO depth in every cycle and asserts
that the write queue never overflows.

Figures
-------

The bench prints the figures below as FIGURE lines, and the sign-off limits
hold them as goals.

.. list-table::
   :header-rows: 1
   :widths: 28 14 42 16

   * - FIGURE line
     - Run
     - Meaning
     - Bound
   * - peak_lookups_per_kcycle
     - workload
     - Verdicts per 1,000 cycles while a hit is offered in every cycle and
       verdict_ready is high
     - at least 1,000
   * - lookups_per_kcycle
     - workload
     - Verdicts per 1,000 cycles while a descriptor is offered in every
       cycle, one in eight of a new flow, with owner changes on the backplane
     - at least 541 (595 Mpps)
   * - latency_cycles
     - workload
     - Largest acceptance-to-verdict count of packets that met no stall
     - at most 10
   * - rebuild_cycles
     - rebuild
     - Longest rebuild with 32 members, equal permutations included
     - at most 40,000

Rebuild bound
-------------

The rebuild bound is derived as follows. Every accepted offset and skip
makes a member's sequence of candidates cover all 2,039 slots, so a member's
position advances at most 2,039 times, and 32 cards need at most 65,248
candidates. Equal permutations for every card take 64,752. The engine
examines two candidates of one card per cycle, so a claim that takes k
candidates takes k/2 cycles rounded up, and the 2,039 claims take at most
(65,248 + 2,039) / 2 = 33,644 cycles. The shadow invalidation takes 64
cycles, and the row writes of two macro cycles each overlap the probing, so
the worst case stays below 38,000 cycles against the limit of 40,000.

Other checks
------------

The other checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Check
     - Content
   * - Protocol models
     - Two Murphi models run before the ordering RTL: one of the owner-change
       and acknowledgement messages, and one of the pipeline from P3 to P7
       with the tracker and the write queue. They check ownership, data,
       order and deadlock and run outside CI
   * - Gate-level runs
     - Every bench run on the synthesized and the final netlist, with the
       project's macro models
   * - Scan shift
     - A shift simulation through every chain
   * - Four-state run
     - A short simulation in which no control output is unknown after reset
   * - CI
     - The sign-off groups lock, design and bench, the flow through global
       placement with its check for unconstrained endpoints, constraints that
       match nothing, illegal macros and unconnected supplies, the early
       sign-off on the placed design, the floorplan check, and equivalence of
       the placed netlist with the RTL
   * - Floorplan check
     - Utilization, keep-outs, pin sides and the 10 um pin rule, macro
       orientation, row taps, chains, routing layers and the aspect ratio
       of both outlines

Open items
==========

The items below are not yet decided. No synthesis, layout or bench run has
been made, so every figure in this document is a planning figure.

* Cells per unit and the tracker depth, from the first synthesis.
* The final outline, from the area of the first placed netlist.
* The split of the 16 scan chains between the two domains.
* The director pair's exact position above banks 0 and 1, and the pin
  layers.
* The maximum-delay bound on the clock-domain crossings.
* Strap widths and pitches of the grid, and the standard-cell power.
* The sizes at which the two protocol models run, and what each leaves out.
