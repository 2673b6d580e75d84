688176c871bc1eef487d65ff04e1aca83cb0bff0  build/fxr_lane/10_eco.def
cc07690d0bbefb6d1dee9a32986a6dfeb2826271  build/fxr_top/10_final.def
