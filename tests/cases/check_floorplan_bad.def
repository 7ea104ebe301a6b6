# Bad input for scripts/check_floorplan.tcl: key_memory_3 and value_memory_0 swap places, value_memory_7
# faces west, clk_core sits on the south edge, the rest of the pins and every scan flop are missing.
VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN kvsched ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 223020 113670 ) ;
ROW ROW_0 asap7sc7p5t 2160 2160 N DO 4050 BY 1 STEP 54 0 ;
ROW ROW_1 asap7sc7p5t 2160 111240 FS DO 4050 BY 1 STEP 54 0 ;
COMPONENTS 14 ;
    - u_bucket_memory.u_macro fakeregfile_64x64 + FIXED ( 22982 83472 ) N ;
    - u_header_memory.u_macro fakeregfile_64x64 + FIXED ( 31342 83472 ) FN ;
    - u_key_memory_0.u_macro fakeregfile_64x64 + FIXED ( 49702 83472 ) N ;
    - u_key_memory_1.u_macro fakeregfile_64x64 + FIXED ( 58062 83472 ) FN ;
    - u_key_memory_2.u_macro fakeregfile_64x64 + FIXED ( 76422 83472 ) N ;
    - u_value_memory_0.u_macro fakeregfile_64x64 + FIXED ( 84782 83472 ) FN ;
    - u_key_memory_3.u_macro fakeregfile_64x64 + FIXED ( 103142 83472 ) N ;
    - u_value_memory_1.u_macro fakeregfile_64x64 + FIXED ( 111502 83472 ) FN ;
    - u_value_memory_2.u_macro fakeregfile_64x64 + FIXED ( 129862 83472 ) N ;
    - u_value_memory_3.u_macro fakeregfile_64x64 + FIXED ( 138222 83472 ) FN ;
    - u_value_memory_4.u_macro fakeregfile_64x64 + FIXED ( 156582 83472 ) N ;
    - u_value_memory_5.u_macro fakeregfile_64x64 + FIXED ( 164942 83472 ) FN ;
    - u_value_memory_6.u_macro fakeregfile_64x64 + FIXED ( 183302 83472 ) N ;
    - u_value_memory_7.u_macro fakeregfile_64x64 + FIXED ( 191662 83472 ) N ;
END COMPONENTS
PINS 1 ;
    - clk_core + NET clk_core + DIRECTION INPUT + USE SIGNAL
      + PORT + LAYER M5 ( -12 0 ) ( 12 100 ) + PLACED ( 111510 0 ) N ;
END PINS
NETS 1 ;
    - clk_core ( PIN clk_core ) + USE SIGNAL ;
END NETS
END DESIGN
