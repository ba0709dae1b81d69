# RESET OF THE FIRST DECISION QUEUE ENTRY
# Only frame control has this line; the first one is the reset's, the second the stack clear's.
0,/^ *queue0_valid <= 1'b0;$/{/^ *queue0_valid <= 1'b0;$/d}
