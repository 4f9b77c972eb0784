# written by tests/cases/eco_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN krabi_rlic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
COMPONENTS 102 ;
- clock_buffer_0 sg13g2_buf_4 + PLACED ( 0 0 ) N ;
- clock_buffer_1 sg13g2_buf_4 + PLACED ( 4800 0 ) N ;
- register_0 sg13g2_dfrbpq_1 + PLACED ( 9600 0 ) N ;
- register_1 sg13g2_dfrbpq_1 + PLACED ( 14400 0 ) N ;
- register_2 sg13g2_dfrbpq_1 + PLACED ( 19200 0 ) N ;
- register_3 sg13g2_dfrbpq_1 + PLACED ( 24000 0 ) N ;
- register_4 sg13g2_dfrbpq_1 + PLACED ( 28800 0 ) N ;
- register_5 sg13g2_dfrbpq_1 + PLACED ( 33600 0 ) N ;
- register_6 sg13g2_dfrbpq_1 + PLACED ( 38400 0 ) N ;
- register_7 sg13g2_dfrbpq_1 + PLACED ( 43200 0 ) N ;
- register_8 sg13g2_dfrbpq_1 + PLACED ( 0 3780 ) N ;
- register_9 sg13g2_dfrbpq_1 + PLACED ( 4800 3780 ) N ;
- gate_0 sg13g2_nand2_2 + PLACED ( 9600 3780 ) N ;
- gate_1 sg13g2_nand2_1 + PLACED ( 14400 3780 ) N ;
- gate_2 sg13g2_nand2_1 + PLACED ( 19200 3780 ) N ;
- gate_3 sg13g2_nand2_1 + PLACED ( 24000 3780 ) N ;
- gate_4 sg13g2_nand2_1 + PLACED ( 28800 3780 ) N ;
- gate_5 sg13g2_nand2_1 + PLACED ( 33600 3780 ) N ;
- gate_6 sg13g2_nand2_1 + PLACED ( 38400 3780 ) N ;
- gate_7 sg13g2_nand2_1 + PLACED ( 43200 3780 ) N ;
- gate_8 sg13g2_nand2_1 + PLACED ( 0 7560 ) N ;
- gate_9 sg13g2_nand2_1 + PLACED ( 4800 7560 ) N ;
- gate_10 sg13g2_nand2_1 + PLACED ( 9600 7560 ) N ;
- gate_11 sg13g2_nand2_1 + PLACED ( 14400 7560 ) N ;
- gate_12 sg13g2_nand2_1 + PLACED ( 19200 7560 ) N ;
- gate_13 sg13g2_nand2_1 + PLACED ( 24000 7560 ) N ;
- gate_14 sg13g2_nand2_1 + PLACED ( 28800 7560 ) N ;
- gate_15 sg13g2_nand2_1 + PLACED ( 33600 7560 ) N ;
- gate_16 sg13g2_nand2_1 + PLACED ( 38400 7560 ) N ;
- gate_17 sg13g2_nand2_1 + PLACED ( 43200 7560 ) N ;
- gate_18 sg13g2_nand2_1 + PLACED ( 0 11340 ) N ;
- gate_19 sg13g2_nand2_1 + PLACED ( 4800 11340 ) N ;
- gate_20 sg13g2_nand2_1 + PLACED ( 9600 11340 ) N ;
- gate_21 sg13g2_nand2_1 + PLACED ( 14400 11340 ) N ;
- gate_22 sg13g2_nand2_1 + PLACED ( 19200 11340 ) N ;
- gate_23 sg13g2_nand2_1 + PLACED ( 24000 11340 ) N ;
- gate_24 sg13g2_nand2_1 + PLACED ( 28800 11340 ) N ;
- gate_25 sg13g2_nand2_1 + PLACED ( 33600 11340 ) N ;
- gate_26 sg13g2_nand2_1 + PLACED ( 38400 11340 ) N ;
- gate_27 sg13g2_nand2_1 + PLACED ( 43200 11340 ) N ;
- gate_28 sg13g2_nand2_1 + PLACED ( 0 15120 ) N ;
- gate_29 sg13g2_nand2_1 + PLACED ( 4800 15120 ) N ;
- gate_30 sg13g2_nand2_1 + PLACED ( 9600 15120 ) N ;
- gate_31 sg13g2_nand2_1 + PLACED ( 14400 15120 ) N ;
- gate_32 sg13g2_nand2_1 + PLACED ( 19200 15120 ) N ;
- gate_33 sg13g2_nand2_1 + PLACED ( 24000 15120 ) N ;
- gate_34 sg13g2_nand2_1 + PLACED ( 28800 15120 ) N ;
- gate_35 sg13g2_nand2_1 + PLACED ( 33600 15120 ) N ;
- gate_36 sg13g2_nand2_1 + PLACED ( 38400 15120 ) N ;
- gate_37 sg13g2_nand2_1 + PLACED ( 43200 15120 ) N ;
- gate_38 sg13g2_nand2_1 + PLACED ( 0 18900 ) N ;
- gate_39 sg13g2_nand2_1 + PLACED ( 4800 18900 ) N ;
- gate_40 sg13g2_nand2_1 + PLACED ( 9600 18900 ) N ;
- gate_41 sg13g2_nand2_1 + PLACED ( 14400 18900 ) N ;
- gate_42 sg13g2_nand2_1 + PLACED ( 19200 18900 ) N ;
- gate_43 sg13g2_nand2_1 + PLACED ( 24000 18900 ) N ;
- gate_44 sg13g2_nand2_1 + PLACED ( 28800 18900 ) N ;
- gate_45 sg13g2_nand2_1 + PLACED ( 33600 18900 ) N ;
- gate_46 sg13g2_nand2_1 + PLACED ( 38400 18900 ) N ;
- gate_47 sg13g2_nand2_1 + PLACED ( 43200 18900 ) N ;
- gate_48 sg13g2_nand2_1 + PLACED ( 0 22680 ) N ;
- gate_49 sg13g2_nand2_1 + PLACED ( 4800 22680 ) N ;
- gate_50 sg13g2_nand2_1 + PLACED ( 9600 22680 ) N ;
- gate_51 sg13g2_nand2_1 + PLACED ( 14400 22680 ) N ;
- gate_52 sg13g2_nand2_1 + PLACED ( 19200 22680 ) N ;
- gate_53 sg13g2_nand2_1 + PLACED ( 24000 22680 ) N ;
- gate_54 sg13g2_nand2_1 + PLACED ( 28800 22680 ) N ;
- gate_55 sg13g2_nand2_1 + PLACED ( 33600 22680 ) N ;
- gate_56 sg13g2_nand2_1 + PLACED ( 38400 22680 ) N ;
- gate_57 sg13g2_nand2_1 + PLACED ( 43200 22680 ) N ;
- gate_58 sg13g2_nand2_1 + PLACED ( 0 26460 ) N ;
- gate_59 sg13g2_nand2_1 + PLACED ( 4800 26460 ) N ;
- gate_60 sg13g2_nand2_1 + PLACED ( 9600 26460 ) N ;
- gate_61 sg13g2_nand2_1 + PLACED ( 14400 26460 ) N ;
- gate_62 sg13g2_nand2_1 + PLACED ( 19200 26460 ) N ;
- gate_63 sg13g2_nand2_1 + PLACED ( 24000 26460 ) N ;
- gate_64 sg13g2_nand2_1 + PLACED ( 28800 26460 ) N ;
- gate_65 sg13g2_nand2_1 + PLACED ( 33600 26460 ) N ;
- gate_66 sg13g2_nand2_1 + PLACED ( 38400 26460 ) N ;
- gate_67 sg13g2_nand2_1 + PLACED ( 43200 26460 ) N ;
- gate_68 sg13g2_nand2_1 + PLACED ( 0 30240 ) N ;
- gate_69 sg13g2_nand2_1 + PLACED ( 4800 30240 ) N ;
- gate_70 sg13g2_nand2_1 + PLACED ( 9600 30240 ) N ;
- gate_71 sg13g2_nand2_1 + PLACED ( 14400 30240 ) N ;
- gate_72 sg13g2_nand2_1 + PLACED ( 19200 30240 ) N ;
- gate_73 sg13g2_nand2_1 + PLACED ( 24000 30240 ) N ;
- gate_74 sg13g2_nand2_1 + PLACED ( 28800 30240 ) N ;
- gate_75 sg13g2_nand2_1 + PLACED ( 33600 30240 ) N ;
- gate_76 sg13g2_nand2_1 + PLACED ( 38400 30240 ) N ;
- gate_77 sg13g2_nand2_1 + PLACED ( 43200 30240 ) N ;
- gate_78 sg13g2_nand2_1 + PLACED ( 0 34020 ) N ;
- gate_79 sg13g2_nand2_1 + PLACED ( 4800 34020 ) N ;
- gate_80 sg13g2_nand2_1 + PLACED ( 9600 34020 ) N ;
- gate_81 sg13g2_nand2_1 + PLACED ( 14400 34020 ) N ;
- gate_82 sg13g2_nand2_1 + PLACED ( 19200 34020 ) N ;
- gate_83 sg13g2_nand2_1 + PLACED ( 24000 34020 ) N ;
- gate_84 sg13g2_nand2_1 + PLACED ( 28800 34020 ) N ;
- gate_85 sg13g2_nand2_1 + PLACED ( 33600 34020 ) N ;
- gate_86 sg13g2_nand2_1 + PLACED ( 38400 34020 ) N ;
- gate_87 sg13g2_nand2_1 + PLACED ( 43200 34020 ) N ;
- hold_delay_0 sg13g2_dlygate4sd3_1 + PLACED ( 0 34020 ) N ;
- hold_delay_1 sg13g2_dlygate4sd3_1 + PLACED ( 0 34020 ) N ;
END COMPONENTS
PINS 2 ;
- clk_core + NET clk_core + DIRECTION INPUT + USE CLOCK ;
- clk_fe + NET clk_fe + DIRECTION INPUT + USE CLOCK ;
END PINS
NETS 4 ;
- clk_core ( PIN clk_core ) ( clock_buffer_0 A ) ;
- clk_fe ( PIN clk_fe ) ( clock_buffer_1 A ) ;
- core_leaf ( clock_buffer_0 X ) ( register_0 CLK ) ( register_1 CLK ) ( register_2 CLK ) ( register_3 CLK ) ( register_4 CLK ) ( register_5 CLK ) ( register_6 CLK ) ( register_7 CLK ) ( register_8 CLK ) ;
- fe_leaf ( clock_buffer_1 X ) ( register_9 CLK ) ;
END NETS
END DESIGN
