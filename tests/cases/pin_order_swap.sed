1s|build/vsq_revb/|build/vsq_1ghz/|
s/^sd_data\[0\] /sd_data[X] /
s/^sd_data\[1\] /sd_data[0] /
s/^sd_data\[X\] /sd_data[1] /
