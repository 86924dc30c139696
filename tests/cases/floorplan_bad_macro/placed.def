VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN radiometer_slice ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 897600 385560 ) ;
ROW ROW_0 CoreSite 4800 3780 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_1 CoreSite 4800 7560 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_2 CoreSite 4800 11340 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_3 CoreSite 4800 15120 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_4 CoreSite 4800 18900 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_5 CoreSite 4800 22680 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_6 CoreSite 4800 26460 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_7 CoreSite 4800 30240 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_8 CoreSite 4800 34020 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_9 CoreSite 4800 37800 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_10 CoreSite 4800 41580 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_11 CoreSite 4800 45360 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_12 CoreSite 4800 49140 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_13 CoreSite 4800 52920 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_14 CoreSite 4800 56700 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_15 CoreSite 4800 60480 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_16 CoreSite 4800 64260 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_17 CoreSite 4800 68040 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_18 CoreSite 4800 71820 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_19 CoreSite 4800 75600 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_20 CoreSite 4800 79380 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_21 CoreSite 4800 83160 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_22 CoreSite 4800 86940 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_23 CoreSite 4800 90720 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_24 CoreSite 4800 94500 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_25 CoreSite 4800 98280 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_26 CoreSite 4800 102060 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_27 CoreSite 4800 105840 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_28 CoreSite 4800 109620 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_29 CoreSite 4800 113400 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_30 CoreSite 4800 117180 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_31 CoreSite 4800 120960 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_32 CoreSite 4800 124740 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_33 CoreSite 4800 128520 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_34 CoreSite 4800 132300 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_35 CoreSite 4800 136080 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_36 CoreSite 4800 139860 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_37 CoreSite 4800 143640 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_38 CoreSite 4800 147420 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_39 CoreSite 4800 151200 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_40 CoreSite 4800 154980 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_41 CoreSite 4800 158760 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_42 CoreSite 4800 162540 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_43 CoreSite 4800 166320 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_44 CoreSite 4800 170100 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_45 CoreSite 4800 173880 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_46 CoreSite 4800 177660 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_47 CoreSite 4800 181440 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_48 CoreSite 4800 185220 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_49 CoreSite 4800 189000 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_50 CoreSite 4800 192780 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_51 CoreSite 4800 196560 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_52 CoreSite 4800 200340 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_53 CoreSite 4800 204120 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_54 CoreSite 4800 207900 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_55 CoreSite 4800 211680 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_56 CoreSite 4800 215460 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_57 CoreSite 4800 219240 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_58 CoreSite 4800 223020 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_59 CoreSite 4800 226800 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_60 CoreSite 4800 230580 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_61 CoreSite 4800 234360 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_62 CoreSite 4800 238140 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_63 CoreSite 4800 241920 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_64 CoreSite 4800 245700 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_65 CoreSite 4800 249480 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_66 CoreSite 4800 253260 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_67 CoreSite 4800 257040 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_68 CoreSite 4800 260820 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_69 CoreSite 4800 264600 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_70 CoreSite 4800 268380 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_71 CoreSite 4800 272160 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_72 CoreSite 4800 275940 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_73 CoreSite 4800 279720 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_74 CoreSite 4800 283500 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_75 CoreSite 4800 287280 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_76 CoreSite 4800 291060 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_77 CoreSite 4800 294840 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_78 CoreSite 4800 298620 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_79 CoreSite 4800 302400 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_80 CoreSite 4800 306180 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_81 CoreSite 4800 309960 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_82 CoreSite 4800 313740 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_83 CoreSite 4800 317520 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_84 CoreSite 4800 321300 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_85 CoreSite 4800 325080 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_86 CoreSite 4800 328860 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_87 CoreSite 4800 332640 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_88 CoreSite 4800 336420 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_89 CoreSite 4800 340200 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_90 CoreSite 4800 343980 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_91 CoreSite 4800 347760 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_92 CoreSite 4800 351540 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_93 CoreSite 4800 355320 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_94 CoreSite 4800 359100 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_95 CoreSite 4800 362880 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_96 CoreSite 4800 366660 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_97 CoreSite 4800 370440 FS DO 1850 BY 1 STEP 480 0 ;
ROW ROW_98 CoreSite 4800 374220 N DO 1850 BY 1 STEP 480 0 ;
ROW ROW_99 CoreSite 4800 378000 FS DO 1850 BY 1 STEP 480 0 ;
COMPONENTS 4 ;
    - u_coefficient_ram RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( 154560 120960 ) FS ;
    - capture_q sg13g2_sdfrbpq_1 + PLACED ( 100800 60480 ) N ;
    - launch_q sg13g2_dfrbpq_1 + PLACED ( 150240 264600 ) N ;
    - out_buffer sg13g2_buf_2 + PLACED ( 400320 370440 ) N ;
END COMPONENTS
PINS 6 ;
    - VDD_SW + NET VDD_SW + SPECIAL + DIRECTION INOUT + USE POWER
      + PORT
        + LAYER TopMetal1 ( -1100 -190000 ) ( 1100 190000 )
        + FIXED ( 448800 192780 ) N ;
    - VSS + NET VSS + SPECIAL + DIRECTION INOUT + USE GROUND
      + PORT
        + LAYER TopMetal1 ( -1100 -190000 ) ( 1100 190000 )
        + FIXED ( 498800 192780 ) N ;
    - smp_clk + NET smp_clk + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 448800 385200 ) N ;
    - sample_valid + NET sample_valid + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 300000 385200 ) N ;
    - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 500160 385200 ) N ;
    - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
      + PORT
        + LAYER Metal4 ( -100 -360 ) ( 100 360 )
        + FIXED ( 520320 385200 ) N ;
END PINS
SPECIALNETS 2 ;
    - VDD_SW ( PIN VDD_SW ) ( * VDD ) + USE POWER
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 3780 ) ( 892800 3780 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 448800 3780 ) ( 448800 381780 ) ;
    - VSS ( PIN VSS ) ( * VSS ) ( * VSS! ) + USE GROUND
      + ROUTED Metal1 440 + SHAPE FOLLOWPIN ( 4800 7560 ) ( 892800 7560 )
      NEW TopMetal1 2200 + SHAPE STRIPE ( 498800 3780 ) ( 498800 381780 ) ;
END SPECIALNETS
NETS 6 ;
    - smp_clk ( PIN smp_clk ) ( capture_q CLK ) ( launch_q CLK ) + USE CLOCK ;
    - sample_valid ( PIN sample_valid ) ( launch_q D ) + USE SIGNAL ;
    - launch ( launch_q Q ) ( capture_q D ) + USE SIGNAL ;
    - scan_in[0] ( PIN scan_in[0] ) ( capture_q SCD ) + USE SIGNAL ;
    - capture ( capture_q Q ) ( out_buffer A ) + USE SIGNAL ;
    - scan_out[0] ( PIN scan_out[0] ) ( out_buffer X ) + USE SIGNAL ;
END NETS
END DESIGN
