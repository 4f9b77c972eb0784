# written by tests/cases/layout_cases.py
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN krabi_rlic ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 48000 37800 ) ;
ROW ROW_0 CoreSite 0 0 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 0 3780 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 0 7560 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 0 11340 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 0 15120 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 0 18900 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 0 22680 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 0 26460 FS DO 100 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 0 30240 N DO 100 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 0 34020 FS DO 100 BY 1 STEP 480 0 ;
COMPONENTS 122 ;
- register_0 sg13g2_dfrbpq_1 + UNPLACED ;
- register_1 sg13g2_dfrbpq_1 + UNPLACED ;
- register_2 sg13g2_dfrbpq_1 + UNPLACED ;
- register_3 sg13g2_dfrbpq_1 + UNPLACED ;
- register_4 sg13g2_dfrbpq_1 + UNPLACED ;
- register_5 sg13g2_dfrbpq_1 + UNPLACED ;
- register_6 sg13g2_dfrbpq_1 + UNPLACED ;
- register_7 sg13g2_dfrbpq_1 + UNPLACED ;
- register_8 sg13g2_dfrbpq_1 + UNPLACED ;
- register_9 sg13g2_dfrbpq_1 + UNPLACED ;
- gate_0 sg13g2_nand2_1 + UNPLACED ;
- gate_1 sg13g2_nand2_1 + UNPLACED ;
- gate_2 sg13g2_nand2_1 + UNPLACED ;
- gate_3 sg13g2_nand2_1 + UNPLACED ;
- gate_4 sg13g2_nand2_1 + UNPLACED ;
- gate_5 sg13g2_nand2_1 + UNPLACED ;
- gate_6 sg13g2_nand2_1 + UNPLACED ;
- gate_7 sg13g2_nand2_1 + UNPLACED ;
- gate_8 sg13g2_nand2_1 + UNPLACED ;
- gate_9 sg13g2_nand2_1 + UNPLACED ;
- gate_10 sg13g2_nand2_1 + UNPLACED ;
- gate_11 sg13g2_nand2_1 + UNPLACED ;
- gate_12 sg13g2_nand2_1 + UNPLACED ;
- gate_13 sg13g2_nand2_1 + UNPLACED ;
- gate_14 sg13g2_nand2_1 + UNPLACED ;
- gate_15 sg13g2_nand2_1 + UNPLACED ;
- gate_16 sg13g2_nand2_1 + UNPLACED ;
- gate_17 sg13g2_nand2_1 + UNPLACED ;
- gate_18 sg13g2_nand2_1 + UNPLACED ;
- gate_19 sg13g2_nand2_1 + UNPLACED ;
- gate_20 sg13g2_nand2_1 + UNPLACED ;
- gate_21 sg13g2_nand2_1 + UNPLACED ;
- gate_22 sg13g2_nand2_1 + UNPLACED ;
- gate_23 sg13g2_nand2_1 + UNPLACED ;
- gate_24 sg13g2_nand2_1 + UNPLACED ;
- gate_25 sg13g2_nand2_1 + UNPLACED ;
- gate_26 sg13g2_nand2_1 + UNPLACED ;
- gate_27 sg13g2_nand2_1 + UNPLACED ;
- gate_28 sg13g2_nand2_1 + UNPLACED ;
- gate_29 sg13g2_nand2_1 + UNPLACED ;
- gate_30 sg13g2_nand2_1 + UNPLACED ;
- gate_31 sg13g2_nand2_1 + UNPLACED ;
- gate_32 sg13g2_nand2_1 + UNPLACED ;
- gate_33 sg13g2_nand2_1 + UNPLACED ;
- gate_34 sg13g2_nand2_1 + UNPLACED ;
- gate_35 sg13g2_nand2_1 + UNPLACED ;
- gate_36 sg13g2_nand2_1 + UNPLACED ;
- gate_37 sg13g2_nand2_1 + UNPLACED ;
- gate_38 sg13g2_nand2_1 + UNPLACED ;
- gate_39 sg13g2_nand2_1 + UNPLACED ;
- rebuffer_0 sg13g2_buf_1 + UNPLACED ;
- rebuffer_1 sg13g2_buf_1 + UNPLACED ;
- decap_0 sg13g2_decap_8 + UNPLACED ;
- decap_1 sg13g2_decap_8 + UNPLACED ;
- decap_2 sg13g2_decap_8 + UNPLACED ;
- decap_3 sg13g2_decap_8 + UNPLACED ;
- decap_4 sg13g2_decap_8 + UNPLACED ;
- decap_5 sg13g2_decap_8 + UNPLACED ;
- decap_6 sg13g2_decap_8 + UNPLACED ;
- decap_7 sg13g2_decap_8 + UNPLACED ;
- decap_8 sg13g2_decap_8 + UNPLACED ;
- decap_9 sg13g2_decap_8 + UNPLACED ;
- decap_10 sg13g2_decap_8 + UNPLACED ;
- decap_11 sg13g2_decap_8 + UNPLACED ;
- decap_12 sg13g2_decap_8 + UNPLACED ;
- decap_13 sg13g2_decap_8 + UNPLACED ;
- decap_14 sg13g2_decap_8 + UNPLACED ;
- decap_15 sg13g2_decap_8 + UNPLACED ;
- decap_16 sg13g2_decap_8 + UNPLACED ;
- decap_17 sg13g2_decap_8 + UNPLACED ;
- decap_18 sg13g2_decap_8 + UNPLACED ;
- decap_19 sg13g2_decap_8 + UNPLACED ;
- decap_20 sg13g2_decap_8 + UNPLACED ;
- decap_21 sg13g2_decap_8 + UNPLACED ;
- decap_22 sg13g2_decap_8 + UNPLACED ;
- decap_23 sg13g2_decap_8 + UNPLACED ;
- decap_24 sg13g2_decap_8 + UNPLACED ;
- decap_25 sg13g2_decap_8 + UNPLACED ;
- decap_26 sg13g2_decap_8 + UNPLACED ;
- decap_27 sg13g2_decap_8 + UNPLACED ;
- decap_28 sg13g2_decap_8 + UNPLACED ;
- decap_29 sg13g2_decap_8 + UNPLACED ;
- decap_30 sg13g2_decap_8 + UNPLACED ;
- decap_31 sg13g2_decap_8 + UNPLACED ;
- decap_32 sg13g2_decap_8 + UNPLACED ;
- decap_33 sg13g2_decap_8 + UNPLACED ;
- decap_34 sg13g2_decap_8 + UNPLACED ;
- decap_35 sg13g2_decap_8 + UNPLACED ;
- decap_36 sg13g2_decap_8 + UNPLACED ;
- decap_37 sg13g2_decap_8 + UNPLACED ;
- decap_38 sg13g2_decap_8 + UNPLACED ;
- decap_39 sg13g2_decap_8 + UNPLACED ;
- decap_40 sg13g2_decap_8 + UNPLACED ;
- decap_41 sg13g2_decap_8 + UNPLACED ;
- decap_42 sg13g2_decap_8 + UNPLACED ;
- decap_43 sg13g2_decap_8 + UNPLACED ;
- decap_44 sg13g2_decap_8 + UNPLACED ;
- decap_45 sg13g2_decap_8 + UNPLACED ;
- decap_46 sg13g2_decap_8 + UNPLACED ;
- decap_47 sg13g2_decap_8 + UNPLACED ;
- decap_48 sg13g2_decap_8 + UNPLACED ;
- decap_49 sg13g2_decap_8 + UNPLACED ;
- fill_0 sg13g2_fill_1 + UNPLACED ;
- fill_1 sg13g2_fill_1 + UNPLACED ;
- fill_2 sg13g2_fill_1 + UNPLACED ;
- fill_3 sg13g2_fill_1 + UNPLACED ;
- fill_4 sg13g2_fill_1 + UNPLACED ;
- fill_5 sg13g2_fill_1 + UNPLACED ;
- fill_6 sg13g2_fill_1 + UNPLACED ;
- fill_7 sg13g2_fill_1 + UNPLACED ;
- fill_8 sg13g2_fill_1 + UNPLACED ;
- fill_9 sg13g2_fill_1 + UNPLACED ;
- fill_10 sg13g2_fill_1 + UNPLACED ;
- fill_11 sg13g2_fill_1 + UNPLACED ;
- fill_12 sg13g2_fill_1 + UNPLACED ;
- fill_13 sg13g2_fill_1 + UNPLACED ;
- fill_14 sg13g2_fill_1 + UNPLACED ;
- fill_15 sg13g2_fill_1 + UNPLACED ;
- fill_16 sg13g2_fill_1 + UNPLACED ;
- fill_17 sg13g2_fill_1 + UNPLACED ;
- fill_18 sg13g2_fill_1 + UNPLACED ;
- fill_19 sg13g2_fill_1 + UNPLACED ;
END COMPONENTS
END DESIGN
