s/(dp_ready)/(dp_ready_cut)/g
/^ output dp_ready;$/a\
 wire dp_ready_cut;\
 assign dp_ready = 1'b0;
