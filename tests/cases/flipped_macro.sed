# u_mem_base0 mirrored about its x axis, the mistake of taking MX for pins south
/^ *- [^ ]*u_mem_base0[./][^ ]* RM_IHPSG13_2P_512x32_c2_bm_bist / {
  s/) N ;$/) FS ;/
  t
  s/) FS ;$/) N ;/
  t
  s/) S ;$/) FN ;/
  t
  s/) FN ;$/) S ;/
}
