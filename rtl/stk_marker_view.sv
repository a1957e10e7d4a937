// ----------------------------------------------------------------------
// stk_marker_view.sv   Qualified view of the peer's marker fields
// ----------------------------------------------------------------------

module stk_marker_view (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             aligned,
  input  logic             slot_valid,
  input  logic [1:0]       slot_good,
  input  logic [1:0][10:0] slot_fields,
  output logic             view_aligned,
  output logic             view_restarting,
  output logic [7:0]       view_epoch,
  output logic             view_accept
);

  logic        match;
  logic        fresh;
  logic        last_match;
  logic [10:0] last_fields;
  logic [10:0] view;

  // Both lanes agree at this slot
  assign match = &slot_good && slot_fields[0] == slot_fields[1];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_match <= 1'b0;
    end else if (slot_valid) begin
      last_match <= match;
    end
  end

  always_ff @(posedge clk) begin
    if (slot_valid) begin
      last_fields <= slot_fields[0];
    end
  end

  // A peer that shows restarting with an epoch other than the view's has
  // restarted since the view was taken, so a view with an epoch is dropped
  // at the first such slot and not kept until the new value stands at a
  // second one.
  assign fresh = match && slot_fields[0][9] && view[8:1] != 8'd0 && slot_fields[0][8:1] != view[8:1];

  // A value is taken when it stands at two slots in a row
  always_ff @(posedge clk) begin
    if (!rst_n || !aligned) begin
      view <= '0;
    end else if (slot_valid && match && last_match && slot_fields[0] == last_fields) begin
      view <= slot_fields[0];
    end else if (slot_valid && fresh) begin
      view <= '0;
    end
  end

  assign {view_aligned, view_restarting, view_epoch, view_accept} = view;

endmodule
