# Release 1.0 (commit ad7500c): checksums written by the start check of flow/eco.mk in that release run's build folder
8865ce64e7df8e39a6d4215d3ca3a0d3431438424e665f0eb3da01518041ed3b  l2c_corr/pnr/6_final.def
6518c421a64f774d728ba2fc3ff3f6b89e85621424f383f566e387827f8942bb  corr_tile/pnr/6_final.v
d8d2c2588422108f00512969b57d129f6ced536a248f1aab4344c9cde177161a  corr_tile/views/corr_tile.lef
1a62596f0fd282fcb2e73ff5644a8cd315f5872b5c8a8aee34c5ab3750a11684  corr_tile/views/corr_tile_ss.lib
e2797aaa5f6161f9ff70b0526c125a15c7f3059b4cba9b7aa48b1161e4cf7c12  corr_tile/views/corr_tile_tt.lib
698975e4f71643017df9725beed26ee3c639b86de644e9d2b27b3a7407d039d5  corr_tile/views/corr_tile_ff.lib
aadf5cade30513fe46105eff6de22e10d48c5e8cd0f7053fb3bf7b9a03c4fc0f  corr_tile/pnr/6_final.gds (dates left out)
