VERSION 5.8 ;
DESIGN case ;
UNITS DISTANCE MICRONS 4000 ;
DIEAREA ( 0 0 ) ( 4000 4000 ) ;
VIAS 1 ;
    - VIA12_case + RECT M1 ( -36 -36 ) ( 36 36 ) + RECT V1 ( -36 -36 ) ( 36 36 ) + RECT M2 ( -36 -36 ) ( 36 36 ) ;
END VIAS
COMPONENTS 2 ;
    - a BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - b BUFx4f_ASAP7_75t_R + PLACED ( 2000 0 ) N ;
END COMPONENTS
NETS 2 ;
    - held ( a A ) ( b Y ) + USE SIGNAL
      + ROUTED M2 ( 100 100 ) ( 2100 * ) ;
    - changed ( a Y ) ( b A ) + USE SIGNAL ;
END NETS
END DESIGN
