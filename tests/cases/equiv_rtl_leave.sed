s/buffer_leave = buffer_leave | (slot_on_line\[s\] & {LINES{slot_full_q\[s\]}});/buffer_leave = buffer_leave | (slot_on_line[s] \& {LINES{slot_valid_q[s]}});/
