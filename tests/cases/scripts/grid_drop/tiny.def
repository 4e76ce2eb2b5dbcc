VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN tiny ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 40000 40000 ) ;
VIAS 3 ;
    - via6_7_544_288_4_7_78_78 + VIARULE M7_M6 + CUTSIZE 32 32  + LAYERS M6 V6 M7  + CUTSPACING 46 46  + ENCLOSURE 11 11 22 11  + ROWCOL 4 7  ;
    - via7_8_544_1600_21_7_78_78 + VIARULE M8_M7 + CUTSIZE 32 32  + LAYERS M7 V7 M8  + CUTSPACING 46 46  + ENCLOSURE 22 0 11 4  + ROWCOL 21 7  ;
    - via8_9_1600_1600_14_14_114_114 + VIARULE M9_M8 + CUTSIZE 40 40  + LAYERS M8 V8 M9  + CUTSPACING 74 74  + ENCLOSURE 0 39 39 20  + ROWCOL 14 14  ;
END VIAS
COMPONENTS 1 ;
    - u_head_0 mla_head + FIXED ( 10000 10000 ) N ;
END COMPONENTS
SPECIALNETS 1 ;
    - VDD ( * VDD ) + USE POWER
      + ROUTED M9 1600 + SHAPE STRIPE ( 20000 0 ) ( 20000 40000 )
      NEW M8 1600 + SHAPE STRIPE ( 0 20000 ) ( 40000 20000 )
      NEW M7 544 + SHAPE STRIPE ( 12000 10000 ) ( 12000 30000 )
      NEW M7 0 + SHAPE STRIPE ( 12000 20000 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 12000 12000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 12000 16000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 12000 20000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 12000 24000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 12000 28000 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 16000 10000 ) ( 16000 30000 )
      NEW M7 0 + SHAPE STRIPE ( 16000 20000 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 16000 12000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 16000 16000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 16000 20000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 16000 24000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 16000 28000 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 20000 10000 ) ( 20000 30000 )
      NEW M7 0 + SHAPE STRIPE ( 20000 20000 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 20000 12000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 20000 16000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 20000 20000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 20000 24000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 20000 28000 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 24000 10000 ) ( 24000 30000 )
      NEW M7 0 + SHAPE STRIPE ( 24000 20000 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24000 12000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24000 16000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24000 20000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24000 24000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 24000 28000 ) via6_7_544_288_4_7_78_78
      NEW M7 544 + SHAPE STRIPE ( 28000 10000 ) ( 28000 30000 )
      NEW M7 0 + SHAPE STRIPE ( 28000 20000 ) via7_8_544_1600_21_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 28000 12000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 28000 16000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 28000 20000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 28000 24000 ) via6_7_544_288_4_7_78_78
      NEW M6 0 + SHAPE STRIPE ( 28000 28000 ) via6_7_544_288_4_7_78_78
      NEW M8 0 + SHAPE STRIPE ( 20000 20000 ) via8_9_1600_1600_14_14_114_114 ;
END SPECIALNETS
END DESIGN
