# u_mem_base0 turned to face the north edge, the mistake of taking MX for pins south
/^ *- [^ ]*u_mem_base0[./][^ ]* RM_IHPSG13_2P_512x32_c2_bm_bist / s/) N ;$/) FS ;/
