/localparam int ENGINE_RESETS = 2;/a\
\
  // PLANTED FAULTS\
  int plant_twice = -1;\
  bit plant_early = 1'b0;\
  bit plant_reset = 1'b0;\
  bit plant_stall = 1'b0;\
  bit plant_no_wait = 1'b0;\
  longint unsigned cycle_start = 0;\
\
  initial begin\
    void'($value$plusargs("plant_twice=%d", plant_twice));\
    plant_early = $test$plusargs("plant_early");\
    plant_reset = $test$plusargs("plant_reset");\
    plant_stall = $test$plusargs("plant_stall");\
    plant_no_wait = $test$plusargs("plant_no_wait");\
    void'($value$plusargs("cycle_start=%d", cycle_start));\
  end
s/acc\[i\]      <= acc\[i\] + ACC_BITS'(events\[i\]);/acc[i]      <= acc[i] + ACC_BITS'(events[i]) + ACC_BITS'(events[i] \&\& i + FIRST_EVENT == plant_twice)\
                       + ACC_BITS'(plant_reset \&\& !rst_n \&\& i + FIRST_EVENT == 34);/
s/snap_acc\[i\] <= acc\[i\];/snap_acc[i] <= acc[i] + ACC_BITS'(plant_early \&\& events[i]);/
s/cycle_count      <= '0;/cycle_count      <= cycle_start;/
s/assign advance = !snapshot;/assign advance = !snapshot \&\& !(plant_stall \&\& cycle_count[1:0] != 2'd0);/
s/assign busy      = copy_busy;/assign busy      = copy_busy \&\& !plant_no_wait;/
