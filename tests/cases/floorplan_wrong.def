VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN maritsa_vaf ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 223776 138240 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4064 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4064 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 200 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 20000 51300 FS DO 400 BY 1 STEP 54 0 ;
TRACKS Y 12 DO 2880 STEP 48 LAYER M4 ;
COMPONENTS 24 ;
    - u_bank_array.g_bank\[0\].u_bank.u_macro fakeram_256x128 + FIXED ( 2160 52080 ) FN ;
    - u_bank_array.g_bank\[1\].u_bank.u_macro fakeram_256x128 + FIXED ( 38880 52080 ) N ;
    - u_bank_array.g_bank\[2\].u_bank.u_macro fakeram_256x128 + FIXED ( 57456 52080 ) N ;
    - u_bank_array.g_bank\[3\].u_bank.u_macro fakeram_256x128 + FIXED ( 94176 49920 ) N ;
    - u_bank_array.g_bank\[4\].u_bank.u_macro fakeram_256x128 + FIXED ( 112752 52080 ) FN ;
    - u_bank_array.g_bank\[5\].u_bank.u_macro fakeram_256x128 + FIXED ( 149472 52080 ) N ;
    - u_bank_array.g_bank\[6\].u_bank.u_macro fakeram_256x128 + FIXED ( 168048 52080 ) FN ;
    - u_bank_array.g_bank\[7\].u_bank.u_macro fakeram_256x128 + FIXED ( 204768 52080 ) N ;
    - u_lookup_queue.g_half\[0\].u_queue_ram.u_macro fakeregfile_64x64 + FIXED ( 93312 16128 ) FN ;
    - u_lookup_queue.g_half\[1\].u_queue_ram.u_macro fakeregfile_64x64 + FIXED ( 121680 16128 ) N ;
    - u_tag_pipe.g_way\[0\].u_tag_ram.u_macro fakeram7_64x28 + FIXED ( 54432 16128 ) FN ;
    - u_tag_pipe.g_way\[1\].u_tag_ram.u_macro fakeram7_64x28 + FIXED ( 54432 22128 ) FN ;
    - u_tag_pipe.g_way\[2\].u_tag_ram.u_macro fakeram7_64x28 + FIXED ( 54432 28128 ) FN ;
    - u_tag_pipe.g_way\[3\].u_tag_ram.u_macro fakeram7_64x28 + FIXED ( 54432 34128 ) FN ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2160 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2430 ) FS ;
    - TAP_2 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 2160 2700 ) N ;
    - TAP_3 TAPCELL_ASAP7_75t_R + SOURCE DIST + FIXED ( 20000 51300 ) FS ;
    - u_fill.data_q_reg\[0\] DFFHQNx1_ASAP7_75t_R + PLACED ( 10000 2160 ) N ;
    - u_ret_port.data_q_reg\[0\] SDFHx1_ASAP7_75t_R + PLACED ( 12000 2160 ) N ;
    - u_ret_port.data_q_reg\[1\] SDFHx1_ASAP7_75t_R + PLACED ( 14000 2160 ) N ;
    - u_ret_port.data_q_reg\[2\] SDFHx1_ASAP7_75t_R + PLACED ( 80000 2430 ) FS ;
    - u_crossbar.merge_0 NAND2xp5_ASAP7_75t_R + PLACED ( 20000 51300 ) FS ;
    - scan_si_tie_low TIELOx1_ASAP7_75t_R + PLACED ( 16000 2160 ) N ;
END COMPONENTS
PINS 6 ;
    - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 6060 250 ) N ;
    - req_stream[1] + NET req_stream[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 6300 250 ) N ;
    - req_stream[0] + NET req_stream[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -250 ) ( 12 250 )
        + FIXED ( 6540 250 ) N ;
    - req_index[0] + NET req_index[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -20 -250 ) ( 20 250 )
        + FIXED ( 6780 250 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 6480 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -250 -12 ) ( 250 12 )
        + FIXED ( 250 6816 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2160 ) ( 221616 2160 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 10000 ) ( 221616 10000 )
      NEW M9 1600 + SHAPE STRIPE ( 10000 2160 ) ( 10000 136080 ) ;
    - VSS ( * VSS ) + USE GROUND
      + ROUTED M1 18 + SHAPE FOLLOWPIN ( 2160 2430 ) ( 221616 2430 )
      NEW M8 1600 + SHAPE STRIPE ( 2160 14000 ) ( 221616 14000 ) ;
END SPECIALNETS
NETS 5 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_ret_port.data_q_reg\[0\] SI ) + USE SIGNAL ;
    - ret_chain_0 ( u_ret_port.data_q_reg\[0\] QN ) ( u_ret_port.data_q_reg\[1\] SI ) + USE SIGNAL ;
    - ret_chain_1 ( u_ret_port.data_q_reg\[1\] QN ) ( PIN scan_out[0] ) + USE SIGNAL ;
    - scan_si_tie ( scan_si_tie_low L ) ( u_ret_port.data_q_reg\[2\] SI ) + USE SIGNAL ;
    - fill_data ( u_fill.data_q_reg\[0\] QN ) ( u_crossbar.merge_0 A )
      + ROUTED M8 ( 10100 2300 ) ( 20000 2300 ) ;
END NETS
END DESIGN
