VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN smmu_write ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
ROW ROW_0 asap7sc7p5t 1000 1000 N DO 1800 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 1000 97930 FS DO 1800 BY 1 STEP 54 0 ;
COMPONENTS 6 ;
    - u_translate.u_tlb.u_array.u_macro fakeram7_256x256 + FIXED ( 6000 10000 ) E ;
    - u_translate.u_context.u_array.u_macro fakeram_256x128 + FIXED ( 30000 10000 ) N + HALO 2000 2000 2000 2000 ;
    - u_ring.state_reg SDFHx1_ASAP7_75t_R + PLACED ( 60000 60000 ) N ;
    - u_egress.bank_reg SDFHx1_ASAP7_75t_R + PLACED ( 40000 40000 ) N ;
    - u_egress.spare_reg SDFHx1_ASAP7_75t_R + PLACED ( 70000 20000 ) N ;
    - buffer1 BUFx2_ASAP7_75t_R + PLACED ( 50000 5000 ) N ;
END COMPONENTS
PINS 8 ;
    - ing_awvalid + NET ing_awvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + FIXED ( 99958 50000 ) N ;
    - egr_wdata[0] + NET egr_wdata[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 42 30000 ) N ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 50000 42 ) N ;
    - clk_ring + NET clk_ring + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 52000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 54000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + FIXED ( 56000 42 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -600 -20 ) ( 600 20 )
        + FIXED ( 20000 100000 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -600 -20 ) ( 600 20 )
        + FIXED ( 23000 100000 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD ( * VDD )
      + ROUTED M5 1200 + SHAPE STRIPE ( 20000 0 ) ( 20000 100000 ) ;
    - VSS ( * VSS )
      + ROUTED M9 1200 + SHAPE STRIPE ( 23000 0 ) ( 23000 100000 ) ;
END SPECIALNETS
NETS 6 ;
    - clk_core ( PIN clk_core ) ( u_egress.bank_reg CLK ) ( u_egress.spare_reg CLK ) + USE SIGNAL ;
    - clk_ring ( PIN clk_ring ) ( u_ring.state_reg CLK ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( buffer1 A ) + USE SIGNAL ;
    - scan_head ( buffer1 Y ) ( u_egress.bank_reg SI ) + USE SIGNAL ;
    - chain_1 ( u_egress.bank_reg QN ) ( u_ring.state_reg SI ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( u_ring.state_reg QN ) + USE SIGNAL ;
END NETS
END DESIGN
