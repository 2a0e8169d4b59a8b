# Leave est_valid out of the sequencer's reset
/^ *est_valid <= 1'b0;$/d
