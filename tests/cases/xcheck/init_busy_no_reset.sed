/^ *init_busy <= 1'b1;$/d
