# Hole word of the levels 2 to 5 engine with depth bit 8 set
412s/parent = '0;/parent = LEVEL_ZERO ? 49'd0 : 49'd1 << 38;/
