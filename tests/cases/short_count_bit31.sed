# SHORT_COUNT BIT 31 READS 0
# Only the register file has this line.
s/read_value = cnt_short;/read_value = {1'b0, cnt_short[30:0]};/
