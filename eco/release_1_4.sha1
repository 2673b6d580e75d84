5f6c95d62b091a76e993a61ff7621801a653d2bb  build/release_1_4/fxr_lane/10_eco.def
3f79de67965d16bfa5e782d95433f8cb56ee0d7a  build/release_1_4/fxr_top/10_final.def
