# ----------------------------------------------------------------------------
# eco_route_moved.def  The change, with an untouched wire moved
# ----------------------------------------------------------------------------
# spare_c000_inv_0 A leaves the tie net for eco_spare_c000_n1, both routed
# again. The M3 wire of _00002_ lies one track east of where it was.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
NETS 4 ;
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
      + ROUTED M3 ( 11241 5724 ) ( * 8424 )
      NEW M2 ( 11133 5751 ) ( 11241 * )
      NEW M2 ( 11241 8397 ) ( 11421 * )
      NEW M2 ( 11241 5751 ) VIA23
      NEW M2 ( 11241 8397 ) VIA23
      NEW M1 ( 11133 5751 ) VIA12
      NEW M1 ( 11421 8397 ) VIA12 ;
    - eco_spare_c000_n1 ( spare_c000_nand2_0 Y ) ( spare_c000_inv_0 A ) + USE SIGNAL
      + ROUTED M2 ( 12069 3537 ) ( 12285 * )
      NEW M3 ( 12285 3564 ) ( * 4104 )
      NEW M2 ( 12285 4077 ) ( 12609 * )
      NEW M2 ( 12285 3537 ) VIA23
      NEW M2 ( 12285 4077 ) VIA23
      NEW M1 ( 12069 3537 ) VIA12
      NEW M1 ( 12609 4077 ) VIA12 ;
    - spare_c000_lo ( spare_c000_tielo L ) ( spare_c000_nand2_0 A ) + USE SIGNAL
      + ROUTED M2 ( 12501 2511 ) ( 12717 * )
      NEW M1 ( 12717 2511 ) VIA12
      NEW M1 ( 12501 2511 ) VIA12 ;
END NETS
END DESIGN
