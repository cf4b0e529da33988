// ECP5 I/O cell declarations for synthesis

// Yosys keeps BB in its simulation library only, so read_slang needs it declared here.
(* blackbox *) module BB(input I, input T, output O, inout B); endmodule
