# u_plane0 turned to MY, so its pins no longer face the north street
s/^\(    - u_plane0\.u_macro RM_IHPSG13_1P_512x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) N ;/\1 FN ;/
# scan_out[3] moved from the east edge to the west edge
/^    - scan_out\[3\] + NET/,/PLACED/s/PLACED ( [0-9]* \([0-9]*\) )/PLACED ( 360 \1 )/
