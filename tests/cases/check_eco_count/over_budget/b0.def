VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN case ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 20000 20000 ) ;
COMPONENTS 36 ;
    - u_lane0.c1_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 1080 1080 ) N ;
    - u_lane0.c2_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 1296 1080 ) N ;
    - u_lane0.c3_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 1512 1080 ) N ;
    - u_lane1.c1_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 1728 1080 ) N ;
    - u_lane1.c2_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 1944 1080 ) N ;
    - u_lane1.c3_valid$_DFF_P_ SDFHx1_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 2160 1080 ) N ;
    - _1001_ NAND2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2376 1080 ) N ;
    - _1002_ NOR2xp33_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2592 1080 ) N ;
    - _1003_ INVx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2808 1080 ) N ;
    - _1004_ AO21x2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3024 1080 ) N ;
    - _1005_ XOR2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1080 2160 ) FS ;
    - _1006_ NAND2xp5_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 1296 2160 ) FS ;
    - _1007_ OAI21xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1512 2160 ) FS ;
    - _1008_ AND2x2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1728 2160 ) FS ;
    - _1009_ INVx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 1944 2160 ) FS ;
    - _1010_ NOR2xp33_ASAP7_75t_L + SOURCE NETLIST + PLACED ( 2160 2160 ) FS ;
    - _1011_ AOI22xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2376 2160 ) FS ;
    - _1012_ BUFx2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2592 2160 ) FS ;
    - _1013_ XNOR2xp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2808 2160 ) FS ;
    - _1014_ OR2x2_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3024 2160 ) FS ;
    - hold1 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1080 3240 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1296 3240 ) N ;
    - hold3 BUFx2_ASAP7_75t_L + SOURCE TIMING + PLACED ( 1512 3240 ) N ;
    - place10 BUFx4f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1728 3240 ) N ;
    - place11 BUFx4f_ASAP7_75t_R + SOURCE TIMING + PLACED ( 1944 3240 ) N ;
    - clkbuf_0_clk BUFx12f_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 2160 3240 ) N ;
    - clkbuf_1_0__f_clk BUFx12f_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 2376 3240 ) N ;
    - clkbuf_1_1__f_clk BUFx12f_ASAP7_75t_SL + SOURCE NETLIST + PLACED ( 2592 3240 ) N ;
    - u_lane0.u_gate_c2.u_icg ICGx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 2808 3240 ) N ;
    - u_lane1.u_gate_c2.u_icg ICGx1_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3024 3240 ) N ;
    - TAP_0 TAPCELL_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 0 1080 ) N ;
    - TAP_1 TAPCELL_ASAP7_75t_R + SOURCE NETLIST + FIXED ( 0 2160 ) FS ;
    - u_group_bank0.u_macro fakeram_256x64 + SOURCE NETLIST + FIXED ( 8000 8000 ) MY ;
    - FILLER_0_1 FILLER_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3240 1080 ) N ;
    - FILLER_0_2 FILLERxp5_ASAP7_75t_R + SOURCE NETLIST + PLACED ( 3456 1080 ) N ;
    - hold4 BUFx2_ASAP7_75t_R + SOURCE TIMING + PLACED ( 3240 2160 ) FS ;
END COMPONENTS
END DESIGN
