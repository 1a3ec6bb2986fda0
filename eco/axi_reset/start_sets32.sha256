2f3968509f825d739c5ade1d368a4dfc11937ff5986d1626dd19fe7786ffcf34  build/dpd_top_sets32/final.def
