# SHA-256 of run 019's final GDS files (release 2.0) with their time stamps cleared, written by scripts/gds_sum.py from that run's build folder and named by their rebuilt paths
7b159ac984c3dbe70ecd0468ab030c2caf1f553f1577b6b1e8095674c58cc6a5  build/xtc_lane/final.gds
3fde2e45692dd9720f1b5df0803401ff698d0ba34a7b5b243e185b7d93a45010  build/xtc_top/final.gds
