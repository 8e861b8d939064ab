# the state memory placed unturned, pins facing south instead of east
s/\(u_state\.g_64\.u_macro RM_IHPSG13_1P_64x64_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) W ;/\1 N ;/
