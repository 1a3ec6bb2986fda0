5215157da7f7dce5b5ff83e35c67c1cac5e6b965c78ff4744c4be9bfff2844ef  build/dpd_top_spares/final.def
