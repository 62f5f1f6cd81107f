VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN sfa ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 540000 60000 ) ;
COMPONENTS 8 ;
    - clock_root BUFx16f_ASAP7_75t_SL + PLACED ( 2000 42390 ) N ;
    - clock_leaf BUFx4_ASAP7_75t_SL + PLACED ( 20000 29970 ) N ;
    - core_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 30000 29970 ) N ;
    - core_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 30000 30240 ) FS ;
    - u_macro fakeregfile_128x64 + FIXED ( 6000 12000 ) N ;
    - apb_stage_0 BUFx4_ASAP7_75t_R + PLACED ( 183000 57240 ) N ;
    - apb_flop_0 SDFHx1_ASAP7_75t_R + PLACED ( 190000 57240 ) N ;
    - apb_flop_1 SDFHx1_ASAP7_75t_R + PLACED ( 190000 57510 ) FS ;
END COMPONENTS
PINS 192 ;
    - clk + NET clk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 0 10000 ) N ;
    - rst_n + NET rst_n + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 3000 60000 ) N ;
    - re_valid + NET re_valid + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 5000 60000 ) N ;
    - re_i[0] + NET re_i[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 7000 60000 ) N ;
    - re_i[1] + NET re_i[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 9000 60000 ) N ;
    - re_i[2] + NET re_i[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 11000 60000 ) N ;
    - re_i[3] + NET re_i[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 13000 60000 ) N ;
    - re_i[4] + NET re_i[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 15000 60000 ) N ;
    - re_i[5] + NET re_i[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 17000 60000 ) N ;
    - re_i[6] + NET re_i[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 19000 60000 ) N ;
    - re_i[7] + NET re_i[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 21000 60000 ) N ;
    - re_i[8] + NET re_i[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 23000 60000 ) N ;
    - re_i[9] + NET re_i[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 25000 60000 ) N ;
    - re_q[0] + NET re_q[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 27000 60000 ) N ;
    - re_q[1] + NET re_q[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 29000 60000 ) N ;
    - re_q[2] + NET re_q[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 31000 60000 ) N ;
    - re_q[3] + NET re_q[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 33000 60000 ) N ;
    - re_q[4] + NET re_q[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 35000 60000 ) N ;
    - re_q[5] + NET re_q[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 37000 60000 ) N ;
    - re_q[6] + NET re_q[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 39000 60000 ) N ;
    - re_q[7] + NET re_q[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 41000 60000 ) N ;
    - re_q[8] + NET re_q[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 43000 60000 ) N ;
    - re_q[9] + NET re_q[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 45000 60000 ) N ;
    - re_symbol_start + NET re_symbol_start + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 47000 60000 ) N ;
    - re_subframe_start + NET re_subframe_start + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 49000 60000 ) N ;
    - rpt_valid + NET rpt_valid + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 51000 60000 ) N ;
    - rpt_data[0] + NET rpt_data[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 53000 60000 ) N ;
    - rpt_data[1] + NET rpt_data[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 55000 60000 ) N ;
    - rpt_data[2] + NET rpt_data[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 57000 60000 ) N ;
    - rpt_data[3] + NET rpt_data[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 59000 60000 ) N ;
    - rpt_data[4] + NET rpt_data[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 61000 60000 ) N ;
    - rpt_data[5] + NET rpt_data[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 63000 60000 ) N ;
    - rpt_data[6] + NET rpt_data[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 65000 60000 ) N ;
    - rpt_data[7] + NET rpt_data[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 67000 60000 ) N ;
    - rpt_data[8] + NET rpt_data[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 69000 60000 ) N ;
    - rpt_data[9] + NET rpt_data[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 71000 60000 ) N ;
    - rpt_data[10] + NET rpt_data[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 73000 60000 ) N ;
    - rpt_data[11] + NET rpt_data[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 75000 60000 ) N ;
    - rpt_data[12] + NET rpt_data[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 77000 60000 ) N ;
    - rpt_data[13] + NET rpt_data[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 79000 60000 ) N ;
    - rpt_data[14] + NET rpt_data[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 81000 60000 ) N ;
    - rpt_data[15] + NET rpt_data[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 83000 60000 ) N ;
    - rpt_data[16] + NET rpt_data[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 85000 60000 ) N ;
    - rpt_data[17] + NET rpt_data[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 87000 60000 ) N ;
    - rpt_data[18] + NET rpt_data[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 89000 60000 ) N ;
    - rpt_data[19] + NET rpt_data[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 91000 60000 ) N ;
    - rpt_data[20] + NET rpt_data[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 93000 60000 ) N ;
    - rpt_data[21] + NET rpt_data[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 95000 60000 ) N ;
    - rpt_data[22] + NET rpt_data[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 97000 60000 ) N ;
    - rpt_data[23] + NET rpt_data[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 99000 60000 ) N ;
    - rpt_data[24] + NET rpt_data[24] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 101000 60000 ) N ;
    - rpt_data[25] + NET rpt_data[25] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 103000 60000 ) N ;
    - rpt_data[26] + NET rpt_data[26] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 105000 60000 ) N ;
    - rpt_data[27] + NET rpt_data[27] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 107000 60000 ) N ;
    - rpt_data[28] + NET rpt_data[28] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 109000 60000 ) N ;
    - rpt_data[29] + NET rpt_data[29] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 111000 60000 ) N ;
    - rpt_data[30] + NET rpt_data[30] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 113000 60000 ) N ;
    - rpt_data[31] + NET rpt_data[31] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 115000 60000 ) N ;
    - rpt_data[32] + NET rpt_data[32] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 117000 60000 ) N ;
    - rpt_data[33] + NET rpt_data[33] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 119000 60000 ) N ;
    - rpt_data[34] + NET rpt_data[34] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 121000 60000 ) N ;
    - rpt_data[35] + NET rpt_data[35] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 123000 60000 ) N ;
    - rpt_data[36] + NET rpt_data[36] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 125000 60000 ) N ;
    - rpt_data[37] + NET rpt_data[37] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 127000 60000 ) N ;
    - rpt_data[38] + NET rpt_data[38] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 129000 60000 ) N ;
    - rpt_data[39] + NET rpt_data[39] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 131000 60000 ) N ;
    - rpt_data[40] + NET rpt_data[40] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 133000 60000 ) N ;
    - rpt_data[41] + NET rpt_data[41] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 135000 60000 ) N ;
    - rpt_data[42] + NET rpt_data[42] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 137000 60000 ) N ;
    - rpt_data[43] + NET rpt_data[43] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 139000 60000 ) N ;
    - rpt_data[44] + NET rpt_data[44] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 141000 60000 ) N ;
    - rpt_data[45] + NET rpt_data[45] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 143000 60000 ) N ;
    - rpt_data[46] + NET rpt_data[46] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 145000 60000 ) N ;
    - rpt_data[47] + NET rpt_data[47] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 147000 60000 ) N ;
    - rpt_data[48] + NET rpt_data[48] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 149000 60000 ) N ;
    - rpt_data[49] + NET rpt_data[49] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 151000 60000 ) N ;
    - rpt_data[50] + NET rpt_data[50] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 153000 60000 ) N ;
    - rpt_data[51] + NET rpt_data[51] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 155000 60000 ) N ;
    - rpt_data[52] + NET rpt_data[52] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 157000 60000 ) N ;
    - rpt_data[53] + NET rpt_data[53] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 159000 60000 ) N ;
    - rpt_data[54] + NET rpt_data[54] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 161000 60000 ) N ;
    - rpt_data[55] + NET rpt_data[55] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 163000 60000 ) N ;
    - rpt_data[56] + NET rpt_data[56] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 165000 60000 ) N ;
    - rpt_data[57] + NET rpt_data[57] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 167000 60000 ) N ;
    - rpt_data[58] + NET rpt_data[58] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 169000 60000 ) N ;
    - rpt_data[59] + NET rpt_data[59] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 171000 60000 ) N ;
    - rpt_data[60] + NET rpt_data[60] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 173000 60000 ) N ;
    - rpt_data[61] + NET rpt_data[61] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 175000 60000 ) N ;
    - rpt_data[62] + NET rpt_data[62] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 177000 60000 ) N ;
    - rpt_data[63] + NET rpt_data[63] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 179000 60000 ) N ;
    - rpt_ready + NET rpt_ready + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 181000 60000 ) N ;
    - apb_pclk + NET apb_pclk + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 183000 60000 ) N ;
    - apb_presetn + NET apb_presetn + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 185000 60000 ) N ;
    - apb_psel + NET apb_psel + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 187000 60000 ) N ;
    - apb_penable + NET apb_penable + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 189000 60000 ) N ;
    - apb_pwrite + NET apb_pwrite + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 191000 60000 ) N ;
    - apb_paddr[0] + NET apb_paddr[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 193000 60000 ) N ;
    - apb_paddr[1] + NET apb_paddr[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 195000 60000 ) N ;
    - apb_paddr[2] + NET apb_paddr[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 197000 60000 ) N ;
    - apb_paddr[3] + NET apb_paddr[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 199000 60000 ) N ;
    - apb_paddr[4] + NET apb_paddr[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 201000 60000 ) N ;
    - apb_paddr[5] + NET apb_paddr[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 203000 60000 ) N ;
    - apb_paddr[6] + NET apb_paddr[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 205000 60000 ) N ;
    - apb_paddr[7] + NET apb_paddr[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 207000 60000 ) N ;
    - apb_paddr[8] + NET apb_paddr[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 209000 60000 ) N ;
    - apb_paddr[9] + NET apb_paddr[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 211000 60000 ) N ;
    - apb_paddr[10] + NET apb_paddr[10] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 213000 60000 ) N ;
    - apb_paddr[11] + NET apb_paddr[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 215000 60000 ) N ;
    - apb_pwdata[0] + NET apb_pwdata[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 217000 60000 ) N ;
    - apb_pwdata[1] + NET apb_pwdata[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 219000 60000 ) N ;
    - apb_pwdata[2] + NET apb_pwdata[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 221000 60000 ) N ;
    - apb_pwdata[3] + NET apb_pwdata[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 223000 60000 ) N ;
    - apb_pwdata[4] + NET apb_pwdata[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 225000 60000 ) N ;
    - apb_pwdata[5] + NET apb_pwdata[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 227000 60000 ) N ;
    - apb_pwdata[6] + NET apb_pwdata[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 229000 60000 ) N ;
    - apb_pwdata[7] + NET apb_pwdata[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 231000 60000 ) N ;
    - apb_pwdata[8] + NET apb_pwdata[8] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 233000 60000 ) N ;
    - apb_pwdata[9] + NET apb_pwdata[9] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 235000 60000 ) N ;
    - apb_pwdata[10] + NET apb_pwdata[10] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 237000 60000 ) N ;
    - apb_pwdata[11] + NET apb_pwdata[11] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 239000 60000 ) N ;
    - apb_pwdata[12] + NET apb_pwdata[12] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 241000 60000 ) N ;
    - apb_pwdata[13] + NET apb_pwdata[13] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 243000 60000 ) N ;
    - apb_pwdata[14] + NET apb_pwdata[14] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 245000 60000 ) N ;
    - apb_pwdata[15] + NET apb_pwdata[15] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 247000 60000 ) N ;
    - apb_pwdata[16] + NET apb_pwdata[16] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 249000 60000 ) N ;
    - apb_pwdata[17] + NET apb_pwdata[17] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 251000 60000 ) N ;
    - apb_pwdata[18] + NET apb_pwdata[18] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 253000 60000 ) N ;
    - apb_pwdata[19] + NET apb_pwdata[19] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 255000 60000 ) N ;
    - apb_pwdata[20] + NET apb_pwdata[20] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 257000 60000 ) N ;
    - apb_pwdata[21] + NET apb_pwdata[21] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 259000 60000 ) N ;
    - apb_pwdata[22] + NET apb_pwdata[22] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 261000 60000 ) N ;
    - apb_pwdata[23] + NET apb_pwdata[23] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 263000 60000 ) N ;
    - apb_pwdata[24] + NET apb_pwdata[24] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 265000 60000 ) N ;
    - apb_pwdata[25] + NET apb_pwdata[25] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 267000 60000 ) N ;
    - apb_pwdata[26] + NET apb_pwdata[26] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 269000 60000 ) N ;
    - apb_pwdata[27] + NET apb_pwdata[27] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 271000 60000 ) N ;
    - apb_pwdata[28] + NET apb_pwdata[28] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 273000 60000 ) N ;
    - apb_pwdata[29] + NET apb_pwdata[29] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 275000 60000 ) N ;
    - apb_pwdata[30] + NET apb_pwdata[30] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 277000 60000 ) N ;
    - apb_pwdata[31] + NET apb_pwdata[31] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 279000 60000 ) N ;
    - apb_prdata[0] + NET apb_prdata[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 281000 60000 ) N ;
    - apb_prdata[1] + NET apb_prdata[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 283000 60000 ) N ;
    - apb_prdata[2] + NET apb_prdata[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 285000 60000 ) N ;
    - apb_prdata[3] + NET apb_prdata[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 287000 60000 ) N ;
    - apb_prdata[4] + NET apb_prdata[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 289000 60000 ) N ;
    - apb_prdata[5] + NET apb_prdata[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 291000 60000 ) N ;
    - apb_prdata[6] + NET apb_prdata[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 293000 60000 ) N ;
    - apb_prdata[7] + NET apb_prdata[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 295000 60000 ) N ;
    - apb_prdata[8] + NET apb_prdata[8] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 297000 60000 ) N ;
    - apb_prdata[9] + NET apb_prdata[9] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 299000 60000 ) N ;
    - apb_prdata[10] + NET apb_prdata[10] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 301000 60000 ) N ;
    - apb_prdata[11] + NET apb_prdata[11] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 303000 60000 ) N ;
    - apb_prdata[12] + NET apb_prdata[12] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 305000 60000 ) N ;
    - apb_prdata[13] + NET apb_prdata[13] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 307000 60000 ) N ;
    - apb_prdata[14] + NET apb_prdata[14] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 309000 60000 ) N ;
    - apb_prdata[15] + NET apb_prdata[15] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 311000 60000 ) N ;
    - apb_prdata[16] + NET apb_prdata[16] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 313000 60000 ) N ;
    - apb_prdata[17] + NET apb_prdata[17] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 315000 60000 ) N ;
    - apb_prdata[18] + NET apb_prdata[18] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 317000 60000 ) N ;
    - apb_prdata[19] + NET apb_prdata[19] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 319000 60000 ) N ;
    - apb_prdata[20] + NET apb_prdata[20] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 321000 60000 ) N ;
    - apb_prdata[21] + NET apb_prdata[21] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 323000 60000 ) N ;
    - apb_prdata[22] + NET apb_prdata[22] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 325000 60000 ) N ;
    - apb_prdata[23] + NET apb_prdata[23] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 327000 60000 ) N ;
    - apb_prdata[24] + NET apb_prdata[24] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 329000 60000 ) N ;
    - apb_prdata[25] + NET apb_prdata[25] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 331000 60000 ) N ;
    - apb_prdata[26] + NET apb_prdata[26] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 333000 60000 ) N ;
    - apb_prdata[27] + NET apb_prdata[27] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 335000 60000 ) N ;
    - apb_prdata[28] + NET apb_prdata[28] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 337000 60000 ) N ;
    - apb_prdata[29] + NET apb_prdata[29] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 339000 60000 ) N ;
    - apb_prdata[30] + NET apb_prdata[30] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 341000 60000 ) N ;
    - apb_prdata[31] + NET apb_prdata[31] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 343000 60000 ) N ;
    - apb_pready + NET apb_pready + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 345000 60000 ) N ;
    - apb_pslverr + NET apb_pslverr + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 347000 60000 ) N ;
    - scan_en + NET scan_en + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 349000 60000 ) N ;
    - scan_mode + NET scan_mode + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 351000 60000 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 353000 60000 ) N ;
    - scan_in[1] + NET scan_in[1] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 355000 60000 ) N ;
    - scan_in[2] + NET scan_in[2] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 357000 60000 ) N ;
    - scan_in[3] + NET scan_in[3] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 359000 60000 ) N ;
    - scan_in[4] + NET scan_in[4] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 361000 60000 ) N ;
    - scan_in[5] + NET scan_in[5] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 363000 60000 ) N ;
    - scan_in[6] + NET scan_in[6] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 365000 60000 ) N ;
    - scan_in[7] + NET scan_in[7] + DIRECTION INPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 367000 60000 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 369000 60000 ) N ;
    - scan_out[1] + NET scan_out[1] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 371000 60000 ) N ;
    - scan_out[2] + NET scan_out[2] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 373000 60000 ) N ;
    - scan_out[3] + NET scan_out[3] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 375000 60000 ) N ;
    - scan_out[4] + NET scan_out[4] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 377000 60000 ) N ;
    - scan_out[5] + NET scan_out[5] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 379000 60000 ) N ;
    - scan_out[6] + NET scan_out[6] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 381000 60000 ) N ;
    - scan_out[7] + NET scan_out[7] + DIRECTION OUTPUT + USE SIGNAL + LAYER M5 ( -24 -24 ) ( 24 24 ) + PLACED ( 383000 60000 ) N ;
END PINS
NETS 195 ;
    - clk ( PIN clk ) ( clock_root A ) ;
    - clock_trunk ( clock_root Y ) ( clock_leaf A ) ( u_macro wclk ) ( u_macro rclk ) ;
    - clock_branch ( clock_leaf Y ) ( core_flop_0 CLK ) ( core_flop_1 CLK ) ;
    - apb_pclk ( PIN apb_pclk ) ( apb_stage_0 A ) ;
    - apb_clock_0 ( apb_stage_0 Y ) ( apb_flop_0 CLK ) ( apb_flop_1 CLK ) ;
    - rst_n ( PIN rst_n ) ;
    - re_valid ( PIN re_valid ) ;
    - re_i[0] ( PIN re_i[0] ) ;
    - re_i[1] ( PIN re_i[1] ) ;
    - re_i[2] ( PIN re_i[2] ) ;
    - re_i[3] ( PIN re_i[3] ) ;
    - re_i[4] ( PIN re_i[4] ) ;
    - re_i[5] ( PIN re_i[5] ) ;
    - re_i[6] ( PIN re_i[6] ) ;
    - re_i[7] ( PIN re_i[7] ) ;
    - re_i[8] ( PIN re_i[8] ) ;
    - re_i[9] ( PIN re_i[9] ) ;
    - re_q[0] ( PIN re_q[0] ) ;
    - re_q[1] ( PIN re_q[1] ) ;
    - re_q[2] ( PIN re_q[2] ) ;
    - re_q[3] ( PIN re_q[3] ) ;
    - re_q[4] ( PIN re_q[4] ) ;
    - re_q[5] ( PIN re_q[5] ) ;
    - re_q[6] ( PIN re_q[6] ) ;
    - re_q[7] ( PIN re_q[7] ) ;
    - re_q[8] ( PIN re_q[8] ) ;
    - re_q[9] ( PIN re_q[9] ) ;
    - re_symbol_start ( PIN re_symbol_start ) ;
    - re_subframe_start ( PIN re_subframe_start ) ;
    - rpt_valid ( PIN rpt_valid ) ;
    - rpt_data[0] ( PIN rpt_data[0] ) ;
    - rpt_data[1] ( PIN rpt_data[1] ) ;
    - rpt_data[2] ( PIN rpt_data[2] ) ;
    - rpt_data[3] ( PIN rpt_data[3] ) ;
    - rpt_data[4] ( PIN rpt_data[4] ) ;
    - rpt_data[5] ( PIN rpt_data[5] ) ;
    - rpt_data[6] ( PIN rpt_data[6] ) ;
    - rpt_data[7] ( PIN rpt_data[7] ) ;
    - rpt_data[8] ( PIN rpt_data[8] ) ;
    - rpt_data[9] ( PIN rpt_data[9] ) ;
    - rpt_data[10] ( PIN rpt_data[10] ) ;
    - rpt_data[11] ( PIN rpt_data[11] ) ;
    - rpt_data[12] ( PIN rpt_data[12] ) ;
    - rpt_data[13] ( PIN rpt_data[13] ) ;
    - rpt_data[14] ( PIN rpt_data[14] ) ;
    - rpt_data[15] ( PIN rpt_data[15] ) ;
    - rpt_data[16] ( PIN rpt_data[16] ) ;
    - rpt_data[17] ( PIN rpt_data[17] ) ;
    - rpt_data[18] ( PIN rpt_data[18] ) ;
    - rpt_data[19] ( PIN rpt_data[19] ) ;
    - rpt_data[20] ( PIN rpt_data[20] ) ;
    - rpt_data[21] ( PIN rpt_data[21] ) ;
    - rpt_data[22] ( PIN rpt_data[22] ) ;
    - rpt_data[23] ( PIN rpt_data[23] ) ;
    - rpt_data[24] ( PIN rpt_data[24] ) ;
    - rpt_data[25] ( PIN rpt_data[25] ) ;
    - rpt_data[26] ( PIN rpt_data[26] ) ;
    - rpt_data[27] ( PIN rpt_data[27] ) ;
    - rpt_data[28] ( PIN rpt_data[28] ) ;
    - rpt_data[29] ( PIN rpt_data[29] ) ;
    - rpt_data[30] ( PIN rpt_data[30] ) ;
    - rpt_data[31] ( PIN rpt_data[31] ) ;
    - rpt_data[32] ( PIN rpt_data[32] ) ;
    - rpt_data[33] ( PIN rpt_data[33] ) ;
    - rpt_data[34] ( PIN rpt_data[34] ) ;
    - rpt_data[35] ( PIN rpt_data[35] ) ;
    - rpt_data[36] ( PIN rpt_data[36] ) ;
    - rpt_data[37] ( PIN rpt_data[37] ) ;
    - rpt_data[38] ( PIN rpt_data[38] ) ;
    - rpt_data[39] ( PIN rpt_data[39] ) ;
    - rpt_data[40] ( PIN rpt_data[40] ) ;
    - rpt_data[41] ( PIN rpt_data[41] ) ;
    - rpt_data[42] ( PIN rpt_data[42] ) ;
    - rpt_data[43] ( PIN rpt_data[43] ) ;
    - rpt_data[44] ( PIN rpt_data[44] ) ;
    - rpt_data[45] ( PIN rpt_data[45] ) ;
    - rpt_data[46] ( PIN rpt_data[46] ) ;
    - rpt_data[47] ( PIN rpt_data[47] ) ;
    - rpt_data[48] ( PIN rpt_data[48] ) ;
    - rpt_data[49] ( PIN rpt_data[49] ) ;
    - rpt_data[50] ( PIN rpt_data[50] ) ;
    - rpt_data[51] ( PIN rpt_data[51] ) ;
    - rpt_data[52] ( PIN rpt_data[52] ) ;
    - rpt_data[53] ( PIN rpt_data[53] ) ;
    - rpt_data[54] ( PIN rpt_data[54] ) ;
    - rpt_data[55] ( PIN rpt_data[55] ) ;
    - rpt_data[56] ( PIN rpt_data[56] ) ;
    - rpt_data[57] ( PIN rpt_data[57] ) ;
    - rpt_data[58] ( PIN rpt_data[58] ) ;
    - rpt_data[59] ( PIN rpt_data[59] ) ;
    - rpt_data[60] ( PIN rpt_data[60] ) ;
    - rpt_data[61] ( PIN rpt_data[61] ) ;
    - rpt_data[62] ( PIN rpt_data[62] ) ;
    - rpt_data[63] ( PIN rpt_data[63] ) ;
    - rpt_ready ( PIN rpt_ready ) ;
    - apb_presetn ( PIN apb_presetn ) ;
    - apb_psel ( PIN apb_psel ) ;
    - apb_penable ( PIN apb_penable ) ;
    - apb_pwrite ( PIN apb_pwrite ) ;
    - apb_paddr[0] ( PIN apb_paddr[0] ) ;
    - apb_paddr[1] ( PIN apb_paddr[1] ) ;
    - apb_paddr[2] ( PIN apb_paddr[2] ) ;
    - apb_paddr[3] ( PIN apb_paddr[3] ) ;
    - apb_paddr[4] ( PIN apb_paddr[4] ) ;
    - apb_paddr[5] ( PIN apb_paddr[5] ) ;
    - apb_paddr[6] ( PIN apb_paddr[6] ) ;
    - apb_paddr[7] ( PIN apb_paddr[7] ) ;
    - apb_paddr[8] ( PIN apb_paddr[8] ) ;
    - apb_paddr[9] ( PIN apb_paddr[9] ) ;
    - apb_paddr[10] ( PIN apb_paddr[10] ) ;
    - apb_paddr[11] ( PIN apb_paddr[11] ) ;
    - apb_pwdata[0] ( PIN apb_pwdata[0] ) ;
    - apb_pwdata[1] ( PIN apb_pwdata[1] ) ;
    - apb_pwdata[2] ( PIN apb_pwdata[2] ) ;
    - apb_pwdata[3] ( PIN apb_pwdata[3] ) ;
    - apb_pwdata[4] ( PIN apb_pwdata[4] ) ;
    - apb_pwdata[5] ( PIN apb_pwdata[5] ) ;
    - apb_pwdata[6] ( PIN apb_pwdata[6] ) ;
    - apb_pwdata[7] ( PIN apb_pwdata[7] ) ;
    - apb_pwdata[8] ( PIN apb_pwdata[8] ) ;
    - apb_pwdata[9] ( PIN apb_pwdata[9] ) ;
    - apb_pwdata[10] ( PIN apb_pwdata[10] ) ;
    - apb_pwdata[11] ( PIN apb_pwdata[11] ) ;
    - apb_pwdata[12] ( PIN apb_pwdata[12] ) ;
    - apb_pwdata[13] ( PIN apb_pwdata[13] ) ;
    - apb_pwdata[14] ( PIN apb_pwdata[14] ) ;
    - apb_pwdata[15] ( PIN apb_pwdata[15] ) ;
    - apb_pwdata[16] ( PIN apb_pwdata[16] ) ;
    - apb_pwdata[17] ( PIN apb_pwdata[17] ) ;
    - apb_pwdata[18] ( PIN apb_pwdata[18] ) ;
    - apb_pwdata[19] ( PIN apb_pwdata[19] ) ;
    - apb_pwdata[20] ( PIN apb_pwdata[20] ) ;
    - apb_pwdata[21] ( PIN apb_pwdata[21] ) ;
    - apb_pwdata[22] ( PIN apb_pwdata[22] ) ;
    - apb_pwdata[23] ( PIN apb_pwdata[23] ) ;
    - apb_pwdata[24] ( PIN apb_pwdata[24] ) ;
    - apb_pwdata[25] ( PIN apb_pwdata[25] ) ;
    - apb_pwdata[26] ( PIN apb_pwdata[26] ) ;
    - apb_pwdata[27] ( PIN apb_pwdata[27] ) ;
    - apb_pwdata[28] ( PIN apb_pwdata[28] ) ;
    - apb_pwdata[29] ( PIN apb_pwdata[29] ) ;
    - apb_pwdata[30] ( PIN apb_pwdata[30] ) ;
    - apb_pwdata[31] ( PIN apb_pwdata[31] ) ;
    - apb_prdata[0] ( PIN apb_prdata[0] ) ;
    - apb_prdata[1] ( PIN apb_prdata[1] ) ;
    - apb_prdata[2] ( PIN apb_prdata[2] ) ;
    - apb_prdata[3] ( PIN apb_prdata[3] ) ;
    - apb_prdata[4] ( PIN apb_prdata[4] ) ;
    - apb_prdata[5] ( PIN apb_prdata[5] ) ;
    - apb_prdata[6] ( PIN apb_prdata[6] ) ;
    - apb_prdata[7] ( PIN apb_prdata[7] ) ;
    - apb_prdata[8] ( PIN apb_prdata[8] ) ;
    - apb_prdata[9] ( PIN apb_prdata[9] ) ;
    - apb_prdata[10] ( PIN apb_prdata[10] ) ;
    - apb_prdata[11] ( PIN apb_prdata[11] ) ;
    - apb_prdata[12] ( PIN apb_prdata[12] ) ;
    - apb_prdata[13] ( PIN apb_prdata[13] ) ;
    - apb_prdata[14] ( PIN apb_prdata[14] ) ;
    - apb_prdata[15] ( PIN apb_prdata[15] ) ;
    - apb_prdata[16] ( PIN apb_prdata[16] ) ;
    - apb_prdata[17] ( PIN apb_prdata[17] ) ;
    - apb_prdata[18] ( PIN apb_prdata[18] ) ;
    - apb_prdata[19] ( PIN apb_prdata[19] ) ;
    - apb_prdata[20] ( PIN apb_prdata[20] ) ;
    - apb_prdata[21] ( PIN apb_prdata[21] ) ;
    - apb_prdata[22] ( PIN apb_prdata[22] ) ;
    - apb_prdata[23] ( PIN apb_prdata[23] ) ;
    - apb_prdata[24] ( PIN apb_prdata[24] ) ;
    - apb_prdata[25] ( PIN apb_prdata[25] ) ;
    - apb_prdata[26] ( PIN apb_prdata[26] ) ;
    - apb_prdata[27] ( PIN apb_prdata[27] ) ;
    - apb_prdata[28] ( PIN apb_prdata[28] ) ;
    - apb_prdata[29] ( PIN apb_prdata[29] ) ;
    - apb_prdata[30] ( PIN apb_prdata[30] ) ;
    - apb_prdata[31] ( PIN apb_prdata[31] ) ;
    - apb_pready ( PIN apb_pready ) ;
    - apb_pslverr ( PIN apb_pslverr ) ;
    - scan_en ( PIN scan_en ) ;
    - scan_mode ( PIN scan_mode ) ;
    - scan_in[0] ( PIN scan_in[0] ) ;
    - scan_in[1] ( PIN scan_in[1] ) ;
    - scan_in[2] ( PIN scan_in[2] ) ;
    - scan_in[3] ( PIN scan_in[3] ) ;
    - scan_in[4] ( PIN scan_in[4] ) ;
    - scan_in[5] ( PIN scan_in[5] ) ;
    - scan_in[6] ( PIN scan_in[6] ) ;
    - scan_in[7] ( PIN scan_in[7] ) ;
    - scan_out[0] ( PIN scan_out[0] ) ;
    - scan_out[1] ( PIN scan_out[1] ) ;
    - scan_out[2] ( PIN scan_out[2] ) ;
    - scan_out[3] ( PIN scan_out[3] ) ;
    - scan_out[4] ( PIN scan_out[4] ) ;
    - scan_out[5] ( PIN scan_out[5] ) ;
    - scan_out[6] ( PIN scan_out[6] ) ;
    - scan_out[7] ( PIN scan_out[7] ) ;
END NETS
END DESIGN
