# Release 1.2 (layouts of commit 5ec58b2): make handoff-sums with HANDOFF set to that release run's hand-off folder
d8d2c2588422108f00512969b57d129f6ced536a248f1aab4344c9cde177161a  corr_tile/corr_tile.lef
003df5588f09b1e11da518ca8294b5cbeb639b81ef2d8e7a2c59ffd963da1867  corr_tile/corr_tile_ss.lib
cda77c100fcb4a8f9e325c764e14dcf0e1d0a7fd0aeed9fb79857389f23f394f  corr_tile/corr_tile_ff.lib
07b22df7fba7f6cb8b03dd82d7fd98684883358f1c24d16ce612812cf2fc9bd1  corr_tile/corr_tile.v
9c5d13b54cee6d1eb87745e662730da5636f5e07a93bbffb105c97285f1474e1  corr_tile/corr_tile_physical.v
0fc6ca8446a940000ed66547adb34ffff807471bda6f5216ec802c4c763ec376  corr_tile/corr_tile.spef
dfa41a203251d5d61c64d0538d82a5575f93abf18b3628772f74a7f2618d4608  corr_tile/corr_tile_func.sdc
6f720afbd7f28df7337da6749b112f9b1bb54b6a997c35e9ed367c9b6c2faf7e  corr_tile/corr_tile_shift.sdc
eb7d8f1345706963da6b42fbfbd5c617d8acf1186c430bb1facb3a5134c9825a  corr_tile/corr_tile_func_1ghz.sdc
ad2a149953bd07ec09e0a0af5e7c2ea89f0743d694f0de12f78e99b40e138308  l2c_corr/l2c_corr.lef
cab6442e1959672e09023b1f7c60fd25ce648c7e184eb52f4144064205c6c393  l2c_corr/l2c_corr_ss.lib
1cacc32b0838cfb1ca72ee13cb5cff262503581b273b1a235d969de0c33437cd  l2c_corr/l2c_corr_ff.lib
b30985cd3274dc7b19bd37ad047f02a4a22865ec397501b731eebc8f7f3d0e2c  l2c_corr/l2c_corr.v
dcc04e0d8e597dd0fc6dc1342cd60d42b35aacedccf8710d2307fd0c489a5fe8  l2c_corr/l2c_corr_physical.v
eaa36672971d780b085818b0c05e1327f81a0d3d066036d578457dff5a8d464b  l2c_corr/l2c_corr.spef
ceb6a1ca6ba2acac807fc7b9eba91130124789985a65d39dbea107acfe0d3c9e  l2c_corr/l2c_corr_func.sdc
bef1d71e472b293d0b69ca1ce8acbe7d0621db15ca0a7a3f94c268c5484190de  l2c_corr/l2c_corr_shift.sdc
ce18eccd6b79695b0f07b31f2554efa9fd5482267a2d6d3abc2b36efb65f9d6b  l2c_corr/l2c_corr_func_1ghz.sdc
9c39ff44ff3e1182c8e118ea932d25adef6717ef2004baa3e5b9a5e245103746  tech_setup.py
b9eccaece075a3d3bd2b64648a5db76e90369a5d30b33959fecd6f9a18d46861  vt_mix.rpt
72a6ea0461edc0f77d1a6f3a1d1261460a5742f2e5976f2a748944dd804ed9af  corr_tile/corr_tile.gds (dates left out)
5f3e1b1faeb485d4a6625e467954a9cd84ec864e3f9a0880902f6d2a77f2a1e7  l2c_corr/l2c_corr.gds (dates left out)
