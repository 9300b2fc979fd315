/localparam int ENGINE_RESETS = 2;/a\
\
  // PLANTED FAULTS\
  int plant_twice = -1;\
  bit plant_early = 1'b0;\
  bit plant_reset = 1'b0;\
  longint unsigned cycle_start = 0;\
\
  initial begin\
    void'($value$plusargs("plant_twice=%d", plant_twice));\
    plant_early = $test$plusargs("plant_early");\
    plant_reset = $test$plusargs("plant_reset");\
    void'($value$plusargs("cycle_start=%d", cycle_start));\
  end
s/count <= count + 32'(events\[i\]);/count <= count + 32'(events[i]) + 32'(events[i] \&\& i == plant_twice)\
                       + 32'(plant_reset \&\& !rst_n \&\& i == 34);/
s/copy <= count;/copy <= count + 32'(plant_early \&\& events[i]);/
s/cycle_count    <= '0;/cycle_count    <= cycle_start;/
