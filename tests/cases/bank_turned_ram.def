# bank_turned_ram.def: bank floorplan with a turned RAM and a north pin
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN bev_bank ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 113400 126360 ) ;

COMPONENTS 4 ;
  - u_ram0.u_macro fakeram_256x128 + FIXED ( 1080 41280 ) FN ;
  - u_ram2.u_macro fakeram_256x128 + FIXED ( 24000 60000 ) W ;
  - u_ram1.u_macro fakeram_256x128 + FIXED ( 56700 41280 ) FN ;
  - u_ram3.u_macro fakeram_256x128 + FIXED ( 95600 41280 ) N ;
END COMPONENTS

PINS 4 ;
  - core_clk + NET core_clk + DIRECTION INPUT + USE CLOCK
    + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 56844 0 ) N ;
  - scan_in[0] + NET scan_in[0] + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 57036 0 ) N ;
  - scan_out[0] + NET scan_out[0] + DIRECTION OUTPUT + USE SIGNAL
    + LAYER M5 ( -12 0 ) ( 12 240 ) + PLACED ( 57228 0 ) N ;
  - req_valid + NET req_valid + DIRECTION INPUT + USE SIGNAL
    + LAYER M5 ( -12 -240 ) ( 12 0 ) + PLACED ( 57420 126360 ) N ;
END PINS

NETS 4 ;
  - core_clk ( PIN core_clk ) ;
  - scan_in[0] ( PIN scan_in[0] ) ;
  - scan_out[0] ( PIN scan_out[0] ) ;
  - req_valid ( PIN req_valid ) ;
END NETS

END DESIGN
