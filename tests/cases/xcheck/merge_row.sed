/^[[:space:]]*count_q <= 2'd0;/d
