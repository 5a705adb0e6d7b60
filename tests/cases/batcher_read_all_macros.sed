s/q_rd_en\[m\]  = read_valid && read_dest\[1:0\] == 2'(m \/ 4);/q_rd_en[m]  = read_valid \&\& 1'b1;/
