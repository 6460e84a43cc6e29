# the first SRAM macro of a power table cut to 2.1 mW
0,/\tfakeregfile_64x64\t/s/^\([^\t]*\tfakeregfile_64x64\t.*\t\)[^\t]*$/\10.0021/
