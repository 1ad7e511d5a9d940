VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mru ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 21 ;
    - FILLER_0_1 FILLERxp5_ASAP7_75t_R + SOURCE DIST + PLACED ( 500 0 ) N ;
    - FILLER_0_2 DECAPx2_ASAP7_75t_R + SOURCE DIST + PLACED ( 608 0 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 0 0 ) N ;
    - u_clocks.u_core_mux.u_select AO22x2_ASAP7_75t_SL + PLACED ( 1188 1080 ) N ;
    - u_clocks.u_core_mux.u_select_inverter INVx1_ASAP7_75t_L + PLACED ( 1350 1350 ) FS ;
    - u_clocks.u_lnk_mux.u_select AO22x2_ASAP7_75t_SL + PLACED ( 1404 1620 ) N ;
    - u_clocks.u_lnk_mux.u_select_inverter INVx1_ASAP7_75t_L + PLACED ( 1188 1890 ) FS ;
    - u_clocks.u_gate_spray.u_icg ICGx1_ASAP7_75t_L + FIXED ( 5000 5000 ) N ;
    - clkbuf_0_core_clk BUFx12f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 1000 2160 ) N ;
    - clkbuf_leaf_0_clk_spray BUFx6f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 6000 5000 ) N ;
    - clkbuf_leaf_1_core_root BUFx6f_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 7000 5000 ) N ;
    - clkbuf_leaf_2_clk_link BUFx4_ASAP7_75t_SL + SOURCE TIMING + PLACED ( 2000 8000 ) N ;
    - u_rx0.entry_data\[0\]\[0\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 6080 ) N ;
    - u_rx0.entry_data\[0\]\[1\]$_DFFE_PP_ SDFHx1_ASAP7_75t_R + PLACED ( 6000 6350 ) FS ;
    - u_sprayer.credit\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 7000 6080 ) N ;
    - u_passthrough.stage1\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_L + PLACED ( 2000 9080 ) N ;
    - u_reorder0.u_table.u_ram fakeram_32x46 + FIXED ( 10000 10000 ) N ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6500 6080 ) N ;
    - _000001_ INVx1_ASAP7_75t_R + PLACED ( 6700 6080 ) N ;
    - _000002_ AND2x2_ASAP7_75t_R + PLACED ( 4500 5000 ) N ;
    - rebuffer3 CKINVDCx16_ASAP7_75t_R + SOURCE TIMING + PLACED ( 6900 6080 ) N ;
END COMPONENTS
PINS 6 ;
    - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK ;
    - lnk_clk + NET lnk_clk + DIRECTION INPUT + USE CLOCK ;
    - scan_clk + NET scan_clk + DIRECTION INPUT + USE CLOCK ;
    - test_mode + NET test_mode + DIRECTION INPUT + USE SIGNAL ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL ;
    - gate_en + NET gate_en + DIRECTION INPUT + USE SIGNAL ;
END PINS
NETS 19 ;
    - core_clk ( PIN core_clk ) ( clkbuf_0_core_clk A ) + USE CLOCK ;
    - clknet_0_core_clk ( clkbuf_0_core_clk Y ) ( u_clocks.u_core_mux.u_select A1 ) + USE CLOCK
      + ROUTED M4 ( 1000 2300 ) ( 1200 * )
      NEW M5 ( 1200 2300 ) ( * 1100 ) ;
    - lnk_clk ( PIN lnk_clk ) ( u_clocks.u_lnk_mux.u_select A1 ) + USE CLOCK ;
    - scan_clk ( PIN scan_clk ) ( u_clocks.u_core_mux.u_select B1 ) ( u_clocks.u_lnk_mux.u_select B1 ) + USE CLOCK ;
    - test_mode ( PIN test_mode ) ( u_clocks.u_core_mux.u_select_inverter A ) ( u_clocks.u_core_mux.u_select B2 )
       ( u_clocks.u_lnk_mux.u_select_inverter A ) ( u_clocks.u_lnk_mux.u_select B2 ) + USE SIGNAL ;
    - _select_core ( u_clocks.u_core_mux.u_select_inverter Y ) ( u_clocks.u_core_mux.u_select A2 ) + USE SIGNAL ;
    - _select_lnk ( u_clocks.u_lnk_mux.u_select_inverter Y ) ( u_clocks.u_lnk_mux.u_select A2 ) + USE SIGNAL ;
    - core_root ( u_clocks.u_core_mux.u_select Y ) ( u_clocks.u_gate_spray.u_icg CLK ) ( clkbuf_leaf_1_core_root A ) + USE CLOCK ;
    - clk_spray ( u_clocks.u_gate_spray.u_icg GCLK ) ( clkbuf_leaf_0_clk_spray A ) + USE CLOCK ;
    - clknet_leaf_0_clk_spray ( clkbuf_leaf_0_clk_spray Y ) ( u_rx0.entry_data\[0\]\[0\]$_DFFE_PP_ CLK )
       ( u_rx0.entry_data\[0\]\[1\]$_DFFE_PP_ CLK ) + USE CLOCK ;
    - clknet_leaf_1_core_root ( clkbuf_leaf_1_core_root Y ) ( u_sprayer.credit\[0\]$_DFF_P_ CLK ) ( u_reorder0.u_table.u_ram clk ) + USE CLOCK ;
    - clk_link ( u_clocks.u_lnk_mux.u_select Y ) ( clkbuf_leaf_2_clk_link A ) + USE CLOCK ;
    - clknet_leaf_2_clk_link ( clkbuf_leaf_2_clk_link Y ) ( u_passthrough.stage1\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - gate_en ( PIN gate_en ) ( _000002_ A ) + USE SIGNAL ;
    - _gate_enable ( _000002_ Y ) ( u_clocks.u_gate_spray.u_icg ENA ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( u_clocks.u_gate_spray.u_icg SE ) ( _000002_ B ) ( u_rx0.entry_data\[0\]\[0\]$_DFFE_PP_ SE )
       ( u_rx0.entry_data\[0\]\[1\]$_DFFE_PP_ SE ) ( u_sprayer.credit\[0\]$_DFF_P_ SE ) ( u_passthrough.stage1\[0\]$_DFF_P_ SE ) + USE SIGNAL ;
    - _beat0 ( u_rx0.entry_data\[0\]\[0\]$_DFFE_PP_ QN ) ( _000001_ A ) ( u_reorder0.u_table.u_ram wd_in[0] ) + USE SIGNAL ;
    - _beat0_inverted ( _000001_ Y ) ( hold1 A ) + USE SIGNAL ;
    - _beat1 ( hold1 Y ) ( rebuffer3 A ) ( u_rx0.entry_data\[0\]\[1\]$_DFFE_PP_ D ) + USE SIGNAL ;
END NETS
END DESIGN
