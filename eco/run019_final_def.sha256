# SHA-256 of run 019's final DEFs (release 2.0), written by sha256sum from that run's build folder and named by their rebuilt paths
c42a071d53a551fa8a09c3f2491c7be08bb72428e579ab0a5e5cd956002f3fea  build/xtc_lane/final.def
0a2720c9a94731e4d7a4d8e6cf2fbf6aec16b6c38e3b6c48e4a02490e674d3f3  build/xtc_top/final.def
