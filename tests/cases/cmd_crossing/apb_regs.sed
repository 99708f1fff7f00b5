s/^\([[:space:]]*assign req = req_q\) & rst_n_async;/\1;/
