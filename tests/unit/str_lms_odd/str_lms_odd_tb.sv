// The LMS updater unit test at an odd tap count, where the last updater serves one tap.
module str_lms_odd_tb;

  str_lms_tb #(.N(7)) u_test ();

endmodule
