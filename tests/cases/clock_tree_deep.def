VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN clock_tree_deep ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 80000 60000 ) ;
COMPONENTS 23 ;
    - u_core_switch.u_merge AO21x2_ASAP7_75t_R + PLACED ( 1080 1080 ) N ;
    - clkbuf_1_clk BUFx4_ASAP7_75t_SL + PLACED ( 3780 1080 ) N ;
    - clkbuf_2_clk BUFx4_ASAP7_75t_SL + PLACED ( 6480 1080 ) N ;
    - clkbuf_3_clk BUFx4_ASAP7_75t_SL + PLACED ( 9180 1080 ) N ;
    - clkbuf_4_clk BUFx4_ASAP7_75t_SL + PLACED ( 11880 1080 ) N ;
    - clkbuf_5_clk BUFx4_ASAP7_75t_SL + PLACED ( 14580 1080 ) N ;
    - clkbuf_6_clk BUFx4_ASAP7_75t_SL + PLACED ( 17280 1080 ) N ;
    - clkbuf_7_clk BUFx4_ASAP7_75t_SL + PLACED ( 19980 1080 ) N ;
    - clkbuf_8_clk BUFx4_ASAP7_75t_SL + PLACED ( 22680 1080 ) N ;
    - clkbuf_9_clk BUFx4_ASAP7_75t_SL + PLACED ( 25380 1080 ) N ;
    - clkbuf_10_clk BUFx4_ASAP7_75t_SL + PLACED ( 28080 1080 ) N ;
    - clkbuf_11_clk BUFx4_ASAP7_75t_SL + PLACED ( 30780 1080 ) N ;
    - clkbuf_12_clk BUFx4_ASAP7_75t_SL + PLACED ( 1080 3780 ) N ;
    - u_tag_pipe.clock_gate ICGx1_ASAP7_75t_R + PLACED ( 3780 3780 ) N ;
    - u_tag_pipe.deep\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 6480 3780 ) N ;
    - u_tag_pipe.gated\[0\]$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 9180 3780 ) N ;
    - u_bank_array.u_macro fakeram7_64x28 + PLACED ( 20000 10000 ) N ;
    - u_apb_switch.u_merge AO21x2_ASAP7_75t_R + PLACED ( 14580 3780 ) N ;
    - clkbuf_1_pclk BUFx4_ASAP7_75t_SL + PLACED ( 17280 3780 ) N ;
    - clkbuf_2_pclk BUFx4_ASAP7_75t_SL + PLACED ( 19980 3780 ) N ;
    - u_apb_slave.ready$_DFF_P_ SDFHx1_ASAP7_75t_R + PLACED ( 22680 3780 ) N ;
    - clkbuf_1_tck BUFx4_ASAP7_75t_SL + PLACED ( 25380 3780 ) N ;
    - u_tap.state\[0\]$_DFF_PN0_ DFFHQNx1_ASAP7_75t_R + PLACED ( 28080 3780 ) N ;
END COMPONENTS
PINS 3 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 0 2000 ) E ;
    - pclk + NET pclk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 0 4000 ) E ;
    - tck + NET tck + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -36 ) ( 12 36 )
        + PLACED ( 0 6000 ) E ;
END PINS
NETS 21 ;
    - clk ( PIN clk ) ( u_core_switch.u_merge B ) + USE CLOCK ;
    - tck ( PIN tck ) ( clkbuf_1_tck A ) ( u_core_switch.u_merge A1 ) ( u_apb_switch.u_merge A1 ) + USE CLOCK ;
    - pclk ( PIN pclk ) ( u_apb_switch.u_merge B ) + USE CLOCK ;
    - core_clock ( u_core_switch.u_merge Y ) ( clkbuf_1_clk A ) + USE CLOCK
      + ROUTED M2 ( 1300 1215 ) ( 3600 * ) VIA23
      NEW M3 ( 3600 1215 ) ( * 1400 ) ;
    - clknet_1_clk ( clkbuf_1_clk Y ) ( clkbuf_2_clk A ) + USE CLOCK
      + ROUTED M2 ( 1380 1215 ) ( 3780 * ) VIA23
      NEW M3 ( 3780 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_2_clk ( clkbuf_2_clk Y ) ( clkbuf_3_clk A ) ( u_tag_pipe.clock_gate CLK ) + USE CLOCK
      + ROUTED M2 ( 4080 1215 ) ( 6480 * ) VIA23
      NEW M3 ( 6480 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_3_clk ( clkbuf_3_clk Y ) ( clkbuf_4_clk A ) ( u_bank_array.u_macro clk ) + USE CLOCK
      + ROUTED M2 ( 6780 1215 ) ( 9180 * ) VIA23
      NEW M3 ( 9180 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_4_clk ( clkbuf_4_clk Y ) ( clkbuf_5_clk A ) + USE CLOCK
      + ROUTED M2 ( 9480 1215 ) ( 11880 * ) VIA23
      NEW M3 ( 11880 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_5_clk ( clkbuf_5_clk Y ) ( clkbuf_6_clk A ) + USE CLOCK
      + ROUTED M2 ( 12180 1215 ) ( 14580 * ) VIA23
      NEW M3 ( 14580 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_6_clk ( clkbuf_6_clk Y ) ( clkbuf_7_clk A ) + USE CLOCK
      + ROUTED M2 ( 14880 1215 ) ( 17280 * ) VIA23
      NEW M3 ( 17280 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_7_clk ( clkbuf_7_clk Y ) ( clkbuf_8_clk A ) + USE CLOCK
      + ROUTED M2 ( 17580 1215 ) ( 19980 * ) VIA23
      NEW M3 ( 19980 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_8_clk ( clkbuf_8_clk Y ) ( clkbuf_9_clk A ) + USE CLOCK
      + ROUTED M2 ( 20280 1215 ) ( 22680 * ) VIA23
      NEW M3 ( 22680 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_9_clk ( clkbuf_9_clk Y ) ( clkbuf_10_clk A ) + USE CLOCK
      + ROUTED M2 ( 22980 1215 ) ( 25380 * ) VIA23
      NEW M3 ( 25380 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_10_clk ( clkbuf_10_clk Y ) ( clkbuf_11_clk A ) + USE CLOCK
      + ROUTED M2 ( 25680 1215 ) ( 28080 * ) VIA23
      NEW M3 ( 28080 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_11_clk ( clkbuf_11_clk Y ) ( clkbuf_12_clk A ) + USE CLOCK
      + ROUTED M2 ( 28380 1215 ) ( 30780 * ) VIA23
      NEW M3 ( 30780 1215 ) RECT ( -9 -9 9 9 ) ;
    - clknet_12_clk ( clkbuf_12_clk Y ) ( u_tag_pipe.deep\[0\]$_DFF_P_ CLK ) + USE CLOCK
      + ROUTED M2 ( 31080 1215 ) ( 33480 * ) VIA23
      NEW M3 ( 33480 1215 ) RECT ( -9 -9 9 9 ) ;
    - gated_clock ( u_tag_pipe.clock_gate GCLK ) ( u_tag_pipe.gated\[0\]$_DFF_P_ CLK ) + USE CLOCK ;
    - apb_clock ( u_apb_switch.u_merge Y ) ( clkbuf_1_pclk A ) + USE CLOCK ;
    - clknet_1_pclk ( clkbuf_1_pclk Y ) ( clkbuf_2_pclk A ) + USE CLOCK ;
    - clknet_2_pclk ( clkbuf_2_pclk Y ) ( u_apb_slave.ready$_DFF_P_ CLK ) + USE CLOCK ;
    - clknet_1_tck ( clkbuf_1_tck Y ) ( u_tap.state\[0\]$_DFF_PN0_ CLK ) + USE CLOCK ;
END NETS
END DESIGN
