# rtl/cpr_recon.sv: the rec_valid register holds its value in reset instead of clearing
s/rec_valid_q <= '0;/rec_valid_q <= rec_valid_q;/
