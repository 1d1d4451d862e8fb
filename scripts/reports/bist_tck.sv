bind bist_tb tck_count u_tck_count (.tck(tck));
