# ----------------------------------------------------------------------------
# spare_faults.def  Spares too far and a missing type
# ----------------------------------------------------------------------------
# Release 1.2's macros with three logic cells and one cluster without its
# tie-high cell. The cell at the north-east corner lies over 300 um from
# the cluster, so the spare check must fail twice. The NAND2 spare drives
# the near cell, so the report must list it as used.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN fdu ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 338040 159570 ) ;
COMPONENTS 24 ;
- u_bank0.u_ram0.u_macro fakeram_256x128 + FIXED ( 63080 1104 ) FN ;
- u_bank0.u_ram1.u_macro fakeram_256x128 + FIXED ( 97800 1104 ) N ;
- u_bank1.u_ram0.u_macro fakeram_256x128 + FIXED ( 114520 1104 ) FN ;
- u_bank1.u_ram1.u_macro fakeram_256x128 + FIXED ( 149240 1104 ) N ;
- u_bank2.u_ram0.u_macro fakeram_256x128 + FIXED ( 165960 1104 ) FN ;
- u_bank2.u_ram1.u_macro fakeram_256x128 + FIXED ( 200680 1104 ) N ;
- u_bank3.u_ram0.u_macro fakeram_256x128 + FIXED ( 217400 1104 ) FN ;
- u_bank3.u_ram1.u_macro fakeram_256x128 + FIXED ( 252120 1104 ) N ;
- u_director.u_table0.u_macro fakeram7_64x256 + FIXED ( 63080 111648 ) FN ;
- u_director.u_table1.u_macro fakeram7_64x256 + FIXED ( 114330 111648 ) N ;
- u_input.near_cell INVx2_ASAP7_75t_L + PLACED ( 12000 10260 ) N ;
- u_decide.mid_cell NAND2x1_ASAP7_75t_L + PLACED ( 290000 60210 ) N ;
- u_verdict_queue.far_cell NOR2x1_ASAP7_75t_L + PLACED ( 330000 150120 ) N ;
- spare_c000_inv_0 INVx2_ASAP7_75t_L + PLACED ( 10000 10260 ) N ;
- spare_c000_buf BUFx4_ASAP7_75t_L + PLACED ( 10216 10260 ) N ;
- spare_c000_nand2_0 NAND2x1_ASAP7_75t_L + PLACED ( 10594 10260 ) N ;
- spare_c000_nor2_0 NOR2x1_ASAP7_75t_L + PLACED ( 10918 10260 ) N ;
- spare_c000_aoi22 AOI22x1_ASAP7_75t_L + PLACED ( 11242 10260 ) N ;
- spare_c000_oai22 OAI22x1_ASAP7_75t_L + PLACED ( 11782 10260 ) N ;
- spare_c000_xor2 XOR2x2_ASAP7_75t_L + PLACED ( 12322 10530 ) FS ;
- spare_c000_sdfh SDFHx1_ASAP7_75t_L + PLACED ( 12916 10530 ) FS ;
- spare_c000_tielo TIELOx1_ASAP7_75t_L + PLACED ( 14266 10530 ) FS ;
- TAPCELL_ROW_0 TAPCELL_ASAP7_75t_L + PLACED ( 1080 1350 ) FS ;
- FILLER_0 FILLERxp5_ASAP7_75t_L + PLACED ( 200000 120150 ) N ;
END COMPONENTS
NETS 2 ;
- spare_c000_lo ( spare_c000_tielo L ) ( spare_c000_inv_0 A ) ( spare_c000_buf A ) ( spare_c000_nand2_0 B )
  ( spare_c000_nor2_0 A ) ( spare_c000_nor2_0 B ) ( spare_c000_sdfh CLK ) ( spare_c000_sdfh D ) + USE SIGNAL ;
- fix_net ( spare_c000_nand2_0 Y ) ( u_input.near_cell A ) ( spare_c000_nand2_0 A ) + USE SIGNAL ;
END NETS
END DESIGN
