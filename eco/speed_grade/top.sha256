7031d047a3048fbd5a1751dc73c468bb178373d29f52c249dfd21967e4ad7356  build/eco/count_saturate/final.def
