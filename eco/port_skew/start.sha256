e4c413de9c92a79b793975e6cc4e77322c4db639d2d60354c80945dc94eb7ddb  build/eco/result_reset/final.def
