VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN nisyros_mac ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 10800 10800 ) ;
COMPONENTS 2 ;
    - inverter_logic INVx1_ASAP7_75t_R + PLACED ( 2160 4590 ) N ;
    - inverter_sram INVx1_ASAP7_75t_SRAM + PLACED ( 4320 4590 ) N ;
END COMPONENTS
PINS 1 ;
    - pcs_link_up + NET pcs_link_up + DIRECTION INPUT + USE SIGNAL
      + PORT
        + LAYER M4 ( -12 -60 ) ( 12 60 )
        + PLACED ( 5400 10740 ) N ;
END PINS
NETS 1 ;
    - pcs_link_up ( PIN pcs_link_up ) ( inverter_logic A ) + USE SIGNAL
      + ROUTED M3 ( 2430 4860 ) ( * 10740 )
      NEW M4 ( 2430 10740 ) ( 5400 * )
      NEW M3 ( 2430 10740 ) VIA34
      NEW M2 ( 2430 4860 ) VIA23 ;
END NETS
END DESIGN
