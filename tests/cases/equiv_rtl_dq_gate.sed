/vsq_clock_gate/,/);/s/\(\.en *( *\)dp_ready_q\( *)\)/\1dp_ready_q \& dp_valid\2/
