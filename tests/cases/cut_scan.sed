/^ sg13g2_sdfrbpq_[0-9] \\u_regs\.ack_error\$_DFFE_P[NP]0P_ /,/;/s/\.SCD([^)]*)/.SCD()/
