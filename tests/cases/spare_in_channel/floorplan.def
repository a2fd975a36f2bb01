# Written by tests/cases/spare_in_channel/make_case.py: the spare
# spare_2_3_inv0 stands in the pin channel of store banks 0 and 1.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN rca ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 308880 154440 ) ;
COMPONENTS 6 ;
    - u_store.u_bank_0.u_macro fakeram_256x128 + FIXED ( 57456 67248 ) FN ;
    - u_store.u_bank_1.u_macro fakeram_256x128 + FIXED ( 84186 67248 ) N ;
    - u_store.u_bank_2.u_macro fakeram_256x128 + FIXED ( 102006 67248 ) FN ;
    - u_store.u_bank_3.u_macro fakeram_256x128 + FIXED ( 128736 67248 ) N ;
    - spare_2_3_inv0 INVx1_ASAP7_75t_R + PLACED ( 78840 100170 ) N ;
    - spare_2_3_tie0 TIELOx1_ASAP7_75t_R + PLACED ( 79020 100170 ) N ;
END COMPONENTS
NETS 1 ;
    - spare_2_3_tie0_low ( spare_2_3_tie0 L ) ( spare_2_3_inv0 A ) ;
END NETS
END DESIGN
