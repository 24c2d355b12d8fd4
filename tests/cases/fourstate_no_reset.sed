# Four-state case: the output port's ready register loses its reset value
/^ *out_ready <= 1'b0;$/d
