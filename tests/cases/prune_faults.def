# ----------------------------------------------------------------------------
# prune_faults.def  The net after its middle pin left
# ----------------------------------------------------------------------------
# Net n1 reaches a and b only through the pin shape of c, with one via on c
# from each side. Once c leaves the net, cutting its branches back leaves
# a and b apart, so the cut must fail.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 5000 3000 ) ;
COMPONENTS 3 ;
    - a INVx2_ASAP7_75t_L + PLACED ( 1000 1350 ) N ;
    - c INVx2_ASAP7_75t_L + PLACED ( 2000 1350 ) N ;
    - b INVx2_ASAP7_75t_L + PLACED ( 3000 1350 ) N ;
END COMPONENTS
NETS 1 ;
    - n1 ( a A ) ( b A ) + USE SIGNAL
      + ROUTED M2 ( 1027 1485 ) ( 2027 * )
      NEW M2 ( 2027 1400 ) ( 3027 * )
      NEW M1 ( 1027 1485 ) VIA12
      NEW M1 ( 2027 1485 ) VIA12
      NEW M1 ( 2027 1400 ) VIA12
      NEW M1 ( 3027 1400 ) VIA12 ;
END NETS
END DESIGN
