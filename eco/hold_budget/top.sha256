4d98efc10fcc41db4fd62b102a83afd606495271f9e14ac836644029302b62af  build/eco/port_skew/final.def
