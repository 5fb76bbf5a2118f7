s/^\(        store_empty_q <= \)1'b0;/\11'b1;/
