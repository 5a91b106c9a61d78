VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN ptw ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 259146 172800 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4719 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 2430 FS DO 4719 BY 1 STEP 54 0 ;
ROW ROW_2 asap7sc7p5t 2160 2700 N DO 4719 BY 1 STEP 54 0 ;
ROW ROW_3 asap7sc7p5t 2160 2970 FS DO 4719 BY 1 STEP 54 0 ;
COMPONENTS 18 ;
    - u_way[0].u_ram fakeram_256x128 + FIXED ( 2160 76640 ) N ;
    - u_way[1].u_ram fakeram_256x128 + FIXED ( 34880 76640 ) N ;
    - u_way[2].u_ram fakeram_256x128 + FIXED ( 51600 76640 ) FN ;
    - u_way[3].u_ram fakeram_256x128 + FIXED ( 84320 76640 ) N ;
    - u_way[4].u_ram fakeram_256x128 + FIXED ( 101040 76640 ) FN ;
    - u_way[5].u_ram fakeram_256x128 + FIXED ( 133760 76640 ) N ;
    - u_way[6].u_ram fakeram_256x128 + FIXED ( 150480 76640 ) FN ;
    - u_way[7].u_ram fakeram_256x128 + FIXED ( 183200 76640 ) N ;
    - u_gpsc_ram[0].u_ram fakeram7_128x64 + FIXED ( 207546 2160 ) FN ;
    - u_s2wc_ram[0].u_ram fakeram7_128x64 + FIXED ( 240266 2160 ) N ;
    - u_gpsc_ram[1].u_ram fakeram7_128x64 + FIXED ( 207546 23760 ) FN ;
    - u_s2wc_ram[1].u_ram fakeram7_128x64 + FIXED ( 240266 23760 ) N ;
    - u_gpsc_ram[2].u_ram fakeram7_128x64 + FIXED ( 207546 45360 ) FN ;
    - u_s2wc_ram[2].u_ram fakeram7_128x64 + FIXED ( 240266 45360 ) N ;
    - u_gpsc_ram[3].u_ram fakeram7_128x64 + FIXED ( 207546 66960 ) FN ;
    - u_s2wc_ram[3].u_ram fakeram7_128x64 + FIXED ( 240266 66960 ) N ;
    - u_regs.cfg_q_reg DFFHQNx1_ASAP7_75t_R + PLACED ( 240000 160000 ) N ;
    - u_inv.head_buffer BUFx2_ASAP7_75t_R + PLACED ( 100000 40000 ) N ;
END COMPONENTS
PINS 5 ;
    - iotlb_req_valid + NET iotlb_req_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -12 ) ( 12 12 )
        + PLACED ( 259146 40000 ) N ;
    - axi_arvalid + NET axi_arvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 100000 172800 ) N ;
    - inv_valid + NET inv_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 60000 172800 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -12 ) ( 12 12 )
        + PLACED ( 20000 172800 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M8 ( -12 -12 ) ( 12 12 )
        + PLACED ( 22000 172800 ) N ;
END PINS
BLOCKAGES 1 ;
    - PLACEMENT RECT ( 234146 147800 ) ( 259146 172800 ) ;
END BLOCKAGES
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M5 120 + SHAPE STRIPE ( 250000 90000 ) ( 250000 170000 ) ;
END SPECIALNETS
NETS 3 ;
    - scan_in[0] ( PIN scan_in[0] ) ( u_regs.cfg_q_reg D ) + USE SIGNAL ;
    - inv_valid ( PIN inv_valid ) ( u_inv.head_buffer A ) + USE SIGNAL
      + ROUTED M8 ( 60000 170000 ) ( 100000 * ) ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_regs.cfg_q_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
