# Pixels 1 and 3 of the level-1 word register written in every cycle
166s/if (west_valid \&\& level1_half) begin/if (1'b1) begin/
