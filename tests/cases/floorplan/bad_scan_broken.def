VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN occ ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 99900 195480 ) ;
COMPONENTS 31 ;
    - u_ingest.u_above.u_macro fakeram7_2048x39 + FIXED ( 2160 26620 ) FN ;
    - u_ingest.u_previous.u_macro fakeregfile_64x64 + FIXED ( 27160 22160 ) FN ;
    - u_label_plane.u_store.u_macro fakeregfile_64x64 + FIXED ( 69210 22160 ) N ;
    - u_cost_banks.g_bank\[0\].u_bank.u_macro fakeram_256x64 + FIXED ( 42490 151220 ) FN ;
    - u_cost_banks.g_bank\[1\].u_bank.u_macro fakeram_256x64 + FIXED ( 42490 105220 ) FN ;
    - u_cost_banks.g_bank\[2\].u_bank.u_macro fakeram_256x64 + FIXED ( 42490 59220 ) FN ;
    - u_cost_banks.g_bank\[3\].u_bank.u_macro fakeram_256x64 + FIXED ( 42490 13220 ) FN ;
    - u_cost_banks.g_bank\[4\].u_bank.u_macro fakeram_256x64 + FIXED ( 80920 151220 ) N ;
    - u_cost_banks.g_bank\[5\].u_bank.u_macro fakeram_256x64 + FIXED ( 80920 105220 ) N ;
    - u_cost_banks.g_bank\[6\].u_bank.u_macro fakeram_256x64 + FIXED ( 80920 59220 ) N ;
    - u_cost_banks.g_bank\[7\].u_bank.u_macro fakeram_256x64 + FIXED ( 80920 13220 ) N ;
    - u_core.clock_gate ICGx1_ASAP7_75t_R + PLACED ( 63210 12160 ) N ;
    - scan_enable_buffer BUFx2_ASAP7_75t_R + PLACED ( 63210 12430 ) N ;
    - u_regs.port.capture_gate AND2x2_ASAP7_75t_R + PLACED ( 63210 12700 ) N ;
    - u_core.chain0_bit0 SDFHx1_ASAP7_75t_R + PLACED ( 63210 12970 ) N ;
    - u_core.chain0_bit1 SDFHx1_ASAP7_75t_R + PLACED ( 63210 13240 ) N ;
    - u_core.chain1_bit0 SDFHx1_ASAP7_75t_R + PLACED ( 63210 13510 ) N ;
    - u_core.chain1_bit1 SDFHx1_ASAP7_75t_R + PLACED ( 63210 13780 ) N ;
    - u_core.chain2_bit0 SDFHx1_ASAP7_75t_R + PLACED ( 63210 14050 ) N ;
    - u_core.chain2_bit1 SDFHx1_ASAP7_75t_R + PLACED ( 63210 14320 ) N ;
    - u_core.chain3_bit0 SDFHx1_ASAP7_75t_R + PLACED ( 63210 14590 ) N ;
    - u_core.chain3_bit1 SDFHx1_ASAP7_75t_R + PLACED ( 63210 14860 ) N ;
    - u_core.chain4_bit0 SDFHx1_ASAP7_75t_R + PLACED ( 63210 15130 ) N ;
    - u_core.chain4_bit1 SDFHx1_ASAP7_75t_R + PLACED ( 63210 15400 ) N ;
    - u_core.chain5_bit0 SDFHx1_ASAP7_75t_R + PLACED ( 63210 15670 ) N ;
    - u_core.chain5_bit1 SDFHx1_ASAP7_75t_R + PLACED ( 63210 15940 ) N ;
    - u_core.chain6_bit0 SDFHx1_ASAP7_75t_R + PLACED ( 63210 16210 ) N ;
    - u_core.chain6_bit1 SDFHx1_ASAP7_75t_R + PLACED ( 63210 16480 ) N ;
    - u_regs.port.bit0 SDFHx1_ASAP7_75t_R + PLACED ( 63210 16750 ) N ;
    - u_regs.port.bit1 SDFHx1_ASAP7_75t_R + PLACED ( 63210 17020 ) N ;
    - u_regs.port.bit2 SDFHx1_ASAP7_75t_R + PLACED ( 63210 17290 ) N ;
END COMPONENTS
PINS 41 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 3160 42 ) N ;
    - clk_reg + NET clk_reg + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 60000 42 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 62000 42 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 63000 42 ) N ;
    - reg_req + NET reg_req + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 64000 42 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 20000 42 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 21000 42 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 24000 42 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 25000 42 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 28000 42 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 29000 42 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 32000 42 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 33000 42 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 36000 42 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 37000 42 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 40000 42 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 41000 42 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 44000 42 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 45000 42 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 48000 42 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 49000 42 ) N ;
    - s_axis_tvalid + NET s_axis_tvalid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 8000 ) N ;
    - s_axis_tdata[0] + NET s_axis_tdata[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 10000 ) N ;
    - s_axis_tdata[1] + NET s_axis_tdata[1] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 11000 ) N ;
    - s_axis_tdata[2] + NET s_axis_tdata[2] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 12000 ) N ;
    - s_axis_tdata[3] + NET s_axis_tdata[3] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 13000 ) N ;
    - s_axis_tdata[4] + NET s_axis_tdata[4] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 14000 ) N ;
    - s_axis_tdata[5] + NET s_axis_tdata[5] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 15000 ) N ;
    - s_axis_tdata[6] + NET s_axis_tdata[6] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 16000 ) N ;
    - s_axis_tdata[7] + NET s_axis_tdata[7] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 17000 ) N ;
    - s_axis_tdata[8] + NET s_axis_tdata[8] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 18000 ) N ;
    - s_axis_tdata[9] + NET s_axis_tdata[9] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 19000 ) N ;
    - s_axis_tdata[10] + NET s_axis_tdata[10] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 20000 ) N ;
    - s_axis_tdata[11] + NET s_axis_tdata[11] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 21000 ) N ;
    - s_axis_tdata[12] + NET s_axis_tdata[12] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 22000 ) N ;
    - s_axis_tdata[13] + NET s_axis_tdata[13] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 42 23000 ) N ;
    - reg_wdata[15] + NET reg_wdata[15] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 85000 42 ) N ;
    - reg_wdata[16] + NET reg_wdata[16] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M5 ( -12 -42 ) ( 12 42 )
        + PLACED ( 86000 42 ) N ;
    - m_axis_tvalid + NET m_axis_tvalid + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -42 -12 ) ( 42 12 )
        + PLACED ( 99858 12000 ) N ;
    - VDD + NET VDD + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER M9 ( -800 -95580 ) ( 800 95580 )
        + FIXED ( 10000 97740 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER M9 ( -800 -95580 ) ( 800 95580 )
        + FIXED ( 30000 97740 ) N ;
END PINS
NETS 50 ;
    - clk_core ( PIN clk_core ) ( u_core.clock_gate CLK ) + USE SIGNAL ;
    - gated_clock ( u_core.clock_gate GCLK ) ( u_core.chain0_bit0 CLK ) ( u_core.chain0_bit1 CLK ) ( u_core.chain1_bit0 CLK ) ( u_core.chain1_bit1 CLK ) ( u_core.chain2_bit0 CLK ) ( u_core.chain2_bit1 CLK ) ( u_core.chain3_bit0 CLK ) ( u_core.chain3_bit1 CLK ) ( u_core.chain4_bit0 CLK ) ( u_core.chain4_bit1 CLK ) ( u_core.chain5_bit0 CLK ) ( u_core.chain5_bit1 CLK ) ( u_core.chain6_bit0 CLK ) ( u_core.chain6_bit1 CLK ) + USE SIGNAL ;
    - clk_reg ( PIN clk_reg ) ( u_regs.port.bit0 CLK ) ( u_regs.port.bit1 CLK ) ( u_regs.port.bit2 CLK ) + USE SIGNAL ;
    - scan_en ( PIN scan_en ) ( scan_enable_buffer A ) + USE SIGNAL ;
    - scan_en_buffered ( scan_enable_buffer Y ) ( u_core.chain0_bit0 SE ) ( u_core.chain0_bit1 SE ) ( u_core.chain1_bit0 SE ) ( u_core.chain1_bit1 SE ) ( u_core.chain2_bit0 SE ) ( u_core.chain2_bit1 SE ) ( u_core.chain3_bit0 SE ) ( u_core.chain3_bit1 SE ) ( u_core.chain4_bit0 SE ) ( u_core.chain4_bit1 SE ) ( u_core.chain5_bit0 SE ) ( u_core.chain5_bit1 SE ) ( u_core.chain6_bit0 SE ) ( u_core.chain6_bit1 SE ) ( u_regs.port.bit0 SE ) ( u_regs.port.bit1 SE ) ( u_regs.port.bit2 SE ) + USE SIGNAL ;
    - scan_mode ( PIN scan_mode ) ( u_core.clock_gate SE ) + USE SIGNAL ;
    - s_axis_tvalid ( PIN s_axis_tvalid ) ( u_core.clock_gate ENA ) + USE SIGNAL ;
    - scan_in\[0\] ( PIN scan_in[0] ) ( u_core.chain0_bit0 SI ) + USE SIGNAL ;
    - u_core.chain0_bit0_q ( u_core.chain0_bit0 QN ) ( u_core.chain0_bit1 SI ) ( u_regs.port.capture_gate A ) + USE SIGNAL ;
    - u_core.chain0_bit1_q ( u_core.chain0_bit1 QN ) ( PIN scan_out[0] ) ( PIN m_axis_tvalid ) + USE SIGNAL ;
    - scan_in\[1\] ( PIN scan_in[1] ) ( u_core.chain1_bit0 SI ) + USE SIGNAL ;
    - u_core.chain1_bit0_q ( u_core.chain1_bit0 QN ) ( u_core.chain1_bit1 SI ) + USE SIGNAL ;
    - u_core.chain1_bit1_q ( u_core.chain1_bit1 QN ) ( PIN scan_out[1] ) + USE SIGNAL ;
    - scan_in\[2\] ( PIN scan_in[2] ) ( u_core.chain2_bit0 SI ) + USE SIGNAL ;
    - u_core.chain2_bit0_q ( u_core.chain2_bit0 QN ) ( u_core.chain2_bit1 SI ) + USE SIGNAL ;
    - u_core.chain2_bit1_q ( u_core.chain2_bit1 QN ) ( PIN scan_out[2] ) + USE SIGNAL ;
    - scan_in\[3\] ( PIN scan_in[3] ) ( u_core.chain3_bit0 SI ) + USE SIGNAL ;
    - u_core.chain3_bit0_q ( u_core.chain3_bit0 QN ) ( PIN scan_out[3] ) + USE SIGNAL ;
    - u_core.chain3_bit1_q ( u_core.chain3_bit1 QN ) + USE SIGNAL ;
    - scan_in\[4\] ( PIN scan_in[4] ) ( u_core.chain4_bit0 SI ) + USE SIGNAL ;
    - u_core.chain4_bit0_q ( u_core.chain4_bit0 QN ) ( u_core.chain4_bit1 SI ) + USE SIGNAL ;
    - u_core.chain4_bit1_q ( u_core.chain4_bit1 QN ) ( PIN scan_out[4] ) + USE SIGNAL ;
    - scan_in\[5\] ( PIN scan_in[5] ) ( u_core.chain5_bit0 SI ) + USE SIGNAL ;
    - u_core.chain5_bit0_q ( u_core.chain5_bit0 QN ) ( u_core.chain5_bit1 SI ) + USE SIGNAL ;
    - u_core.chain5_bit1_q ( u_core.chain5_bit1 QN ) ( PIN scan_out[5] ) + USE SIGNAL ;
    - scan_in\[6\] ( PIN scan_in[6] ) ( u_core.chain6_bit0 SI ) + USE SIGNAL ;
    - u_core.chain6_bit0_q ( u_core.chain6_bit0 QN ) ( u_core.chain6_bit1 SI ) + USE SIGNAL ;
    - u_core.chain6_bit1_q ( u_core.chain6_bit1 QN ) ( PIN scan_out[6] ) + USE SIGNAL ;
    - scan_in\[7\] ( PIN scan_in[7] ) ( u_regs.port.bit0 SI ) + USE SIGNAL ;
    - u_regs.port.bit0_q ( u_regs.port.bit0 QN ) ( u_regs.port.bit1 SI ) + USE SIGNAL ;
    - u_regs.port.bit1_q ( u_regs.port.bit1 QN ) ( u_regs.port.bit2 SI ) + USE SIGNAL ;
    - u_regs.port.bit2_q ( u_regs.port.bit2 QN ) ( PIN scan_out[7] ) + USE SIGNAL ;
    - s_axis_tdata\[0\] ( PIN s_axis_tdata[0] ) ( u_core.chain0_bit0 D ) + USE SIGNAL ;
    - s_axis_tdata\[1\] ( PIN s_axis_tdata[1] ) ( u_core.chain0_bit1 D ) + USE SIGNAL ;
    - s_axis_tdata\[2\] ( PIN s_axis_tdata[2] ) ( u_core.chain1_bit0 D ) + USE SIGNAL ;
    - s_axis_tdata\[3\] ( PIN s_axis_tdata[3] ) ( u_core.chain1_bit1 D ) + USE SIGNAL ;
    - s_axis_tdata\[4\] ( PIN s_axis_tdata[4] ) ( u_core.chain2_bit0 D ) + USE SIGNAL ;
    - s_axis_tdata\[5\] ( PIN s_axis_tdata[5] ) ( u_core.chain2_bit1 D ) + USE SIGNAL ;
    - s_axis_tdata\[6\] ( PIN s_axis_tdata[6] ) ( u_core.chain3_bit0 D ) + USE SIGNAL ;
    - s_axis_tdata\[7\] ( PIN s_axis_tdata[7] ) ( u_core.chain3_bit1 D ) + USE SIGNAL ;
    - s_axis_tdata\[8\] ( PIN s_axis_tdata[8] ) ( u_core.chain4_bit0 D ) + USE SIGNAL ;
    - s_axis_tdata\[9\] ( PIN s_axis_tdata[9] ) ( u_core.chain4_bit1 D ) + USE SIGNAL ;
    - s_axis_tdata\[10\] ( PIN s_axis_tdata[10] ) ( u_core.chain5_bit0 D ) + USE SIGNAL ;
    - s_axis_tdata\[11\] ( PIN s_axis_tdata[11] ) ( u_core.chain5_bit1 D ) + USE SIGNAL ;
    - s_axis_tdata\[12\] ( PIN s_axis_tdata[12] ) ( u_core.chain6_bit0 D ) + USE SIGNAL ;
    - s_axis_tdata\[13\] ( PIN s_axis_tdata[13] ) ( u_core.chain6_bit1 D ) + USE SIGNAL ;
    - reg_req ( PIN reg_req ) ( u_regs.port.capture_gate B ) + USE SIGNAL ;
    - capture ( u_regs.port.capture_gate Y ) ( u_regs.port.bit0 D ) + USE SIGNAL ;
    - reg_wdata\[15\] ( PIN reg_wdata[15] ) ( u_regs.port.bit1 D ) + USE SIGNAL ;
    - reg_wdata\[16\] ( PIN reg_wdata[16] ) ( u_regs.port.bit2 D ) + USE SIGNAL ;
END NETS
END DESIGN
