# RESET OF THE SKID BUFFER COUNT
# Only the front end has this line.
/^ *buffer_count <= 3'd0;$/d
