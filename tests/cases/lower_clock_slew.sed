# CLOCK-PATH LIMIT OF 50 PS
# Most pins of every tree have more slew than this at each corner.
s/^set_max_transition [0-9.]* -clock_path /set_max_transition 0.050 -clock_path /
