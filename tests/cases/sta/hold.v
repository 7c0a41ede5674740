// ============================================================================
// hold.v : capture clock delayed through LUTs, and the same without
// ============================================================================

// The capture register takes the pin clock through four LUTs, so its clock
// edge arrives well after the launch register's and the one-register path
// between them fails hold.
module sta_hold_planted (
  input  wire clock,
  input  wire data,
  output wire result
);

  wire [3:0] late;

  (* keep *) LUT4 #(.INIT(16'hAAAA)) delay_0 (.A (clock),   .B (1'b0), .C (1'b0), .D (1'b0), .Z (late[0]));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) delay_1 (.A (late[0]), .B (1'b0), .C (1'b0), .D (1'b0), .Z (late[1]));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) delay_2 (.A (late[1]), .B (1'b0), .C (1'b0), .D (1'b0), .Z (late[2]));
  (* keep *) LUT4 #(.INIT(16'hAAAA)) delay_3 (.A (late[2]), .B (1'b0), .C (1'b0), .D (1'b0), .Z (late[3]));

  reg launch, capture;

  always @(posedge clock)
    launch <= data;

  always @(posedge late[3])
    capture <= launch;

  assign result = capture;

endmodule

module sta_hold_clean (
  input  wire clock,
  input  wire data,
  output wire result
);

  reg launch, capture;

  always @(posedge clock) begin
    launch  <= data;
    capture <= launch;
  end

  assign result = capture;

endmodule
