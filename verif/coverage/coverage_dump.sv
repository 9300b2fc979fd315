// Hands the line counts of the model to coverage_dump.cpp when its final blocks run.
/*verilator coverage_off*/
module coverage_dump;
  import "DPI-C" context function void coverage_dump_write();

  final coverage_dump_write();
endmodule

bind `COVERAGE_TOP coverage_dump coverage_dump_instance ();
/*verilator coverage_on*/
