s/g_metric3\.u_mem_metric3\.a_read\$_DFF_PN0_/spare_x00_flop_0/g
