// ----------------------------------------------------------------------
// stk_restart.sv   Trunk restart handshake and epoch
// ----------------------------------------------------------------------

module stk_restart (
  input  logic            clk,
  input  logic            rst_n,

  // Per link: own alignment and the peer's qualified view
  input  logic [1:0]      aligned,
  input  logic [1:0]      view_aligned,
  input  logic [1:0]      view_restarting,
  input  logic [1:0]      view_accept,
  input  logic [1:0][7:0] view_epoch,

  // Sequence memory clear in the transmit path
  input  logic            seq_clear_done,

  output logic [7:0]      epoch,
  output logic            restarting,
  output logic            accept,
  output logic            open,
  output logic            accept_next,
  output logic            restart_clear,
  output logic            restart_clear_next
);

  logic [1:0] counted;
  logic [1:0] same_epoch;
  logic [1:0] peer_restarting;
  logic [1:0] peer_settled;
  logic [1:0] peer_ahead;
  logic [1:0] peer_foreign;
  logic [1:0] link_ready;
  logic [7:0] epoch_step;
  logic [7:0] settled_epoch;
  logic [7:0] settled_step;
  logic       leave;
  logic       take_step;
  logic       fall_back;
  logic       clear_now;
  logic       restarting_next;
  logic       open_ok;

  // Epoch 0 means none chosen, so 255 steps to 1.
  assign epoch_step = (epoch == 8'd255) ? 8'd1 : epoch + 8'd1;

  // Link views
  // Only a link aligned in both directions takes part.
  for (genvar link = 0; link < 2; link++) begin : g_link
    assign counted[link]         = aligned[link] && view_aligned[link];
    assign same_epoch[link]      = counted[link] && (view_epoch[link] == epoch);
    assign peer_restarting[link] = counted[link] && view_restarting[link];
    assign peer_settled[link]    = counted[link] && !view_restarting[link];
    assign peer_ahead[link]      = peer_restarting[link] && (view_epoch[link] == epoch_step);
    assign peer_foreign[link]    = peer_restarting[link]
                                   && (view_epoch[link] != 8'd0)
                                   && (view_epoch[link] != epoch)
                                   && (view_epoch[link] != epoch_step);
    assign link_ready[link]      = !counted[link] || ((view_epoch[link] == epoch) && view_accept[link]);
  end

  // Epoch of a settled peer
  assign settled_epoch = peer_settled[0] ? view_epoch[0] : view_epoch[1];
  assign settled_step  = (settled_epoch == 8'd255) ? 8'd1 : settled_epoch + 8'd1;

  // Decisions
  // The two views change at different marker slots. A foreign epoch on
  // one link is taken as stale while the other shows the own epoch, so
  // the end does not fall back and clear on every stale view.
  assign leave     = restarting && (epoch != 8'd0) && (same_epoch != 2'b00);
  assign take_step = !restarting && (peer_ahead != 2'b00);
  assign fall_back = !restarting && (peer_ahead == 2'b00) && (same_epoch == 2'b00)
                     && (peer_foreign != 2'b00);
  assign clear_now = take_step || fall_back;

  // Restart state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restarting <= 1'b1;
      epoch      <= 8'd0;
    end else if (restarting) begin
      if (leave) begin
        restarting <= 1'b0;
      end else if (peer_restarting != 2'b00) begin
        epoch <= 8'd1;
      end else if (peer_settled != 2'b00) begin
        epoch <= settled_step;
      end
    end else if (take_step) begin
      epoch <= epoch_step;
    end else if (fall_back) begin
      restarting <= 1'b1;
      epoch      <= 8'd0;
    end
  end

  // Clear pulse
  // The next state goes out as well, so that each unit registers its own
  // copy of the pulse near its loads.
  assign restart_clear_next = clear_now;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_clear <= 1'b0;
    end else begin
      restart_clear <= clear_now;
    end
  end

  // Accept is registered from the next restart state, so it falls with
  // the clear pulse as before. The transmit path lowers seq_clear_done in
  // the cycle after the pulse, which the pulse itself covers. Accept rises
  // one cycle after seq_clear_done, which no peer can see before a marker.
  assign restarting_next = restarting ? !leave : fall_back;

  assign accept_next = !restarting_next && !clear_now && !restart_clear && seq_clear_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accept <= 1'b0;
    end else begin
      accept <= accept_next;
    end
  end

  // Open
  assign open_ok = accept
                   && (link_ready == 2'b11)
                   && (counted != 2'b00)
                   && (view_restarting == 2'b00);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
    end else if (restarting || (view_restarting != 2'b00)) begin
      open <= 1'b0;
    end else if (open_ok) begin
      open <= 1'b1;
    end
  end

endmodule
