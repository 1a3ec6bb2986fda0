f0f57419ca11a00fd064dce3d7ed21750fba3668a0632a52a9b72b933b5c5881  build/dpd_top/final.def
