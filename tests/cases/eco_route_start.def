# ----------------------------------------------------------------------------
# eco_route_start.def  Routed nets before a metal-only change
# ----------------------------------------------------------------------------
# With eco_route_moved.def and eco_route_touched.txt: the wire check must
# fail on _00002_, which the change did not touch and whose M3 wire moved.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 3 ;
    - _00001_ ( _11685_ Y ) ( _11690_ A ) + USE SIGNAL
      + ROUTED M2 ( 10125 5751 ) RECT ( 5 -9 23 9 ) 
      NEW M3 ( 10125 5724 ) ( * 6804 )
      NEW M2 ( 9981 5751 ) ( 10125 * )
      NEW M2 ( 10125 6777 ) ( 10341 * )
      NEW M2 ( 10125 5751 ) VIA23
      NEW M2 ( 10125 6777 ) VIA23
      NEW M1 ( 9981 5751 ) VIA12
      NEW M1 ( 10341 6777 ) VIA12 ;
    - _00002_ ( _11686_ Y ) ( _11691_ B ) + USE SIGNAL
      + ROUTED M3 ( 11205 5724 ) ( * 8424 )
      NEW M2 ( 11133 5751 ) ( 11205 * )
      NEW M2 ( 11205 8397 ) ( 11421 * )
      NEW M2 ( 11205 5751 ) VIA23
      NEW M2 ( 11205 8397 ) VIA23
      NEW M1 ( 11133 5751 ) VIA12
      NEW M1 ( 11421 8397 ) VIA12 ;
    - spare_c000_lo ( spare_c000_tielo L ) ( spare_c000_nand2_0 A ) ( spare_c000_inv_0 A ) + USE SIGNAL
      + ROUTED M3 ( 12285 2484 ) ( * 3564 )
      NEW M2 ( 12285 2511 ) ( 12717 * )
      NEW M2 ( 12069 3537 ) ( 12285 * )
      NEW M2 ( 12285 2511 ) VIA23
      NEW M2 ( 12285 3537 ) VIA23
      NEW M1 ( 12717 2511 ) VIA12
      NEW M1 ( 12069 3537 ) VIA12
      NEW M1 ( 12501 2511 ) VIA12 ;
END NETS
END DESIGN
