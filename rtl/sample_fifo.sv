// Time-instant FIFO from cpri_clk to clk_q.
module sample_fifo (
  input  logic         write_clk,
  input  logic         write_rst,
  input  logic         write_peer_up,
  input  logic         write_valid,
  input  logic [272:0] write_word,
  input  logic         read_clk,
  input  logic         read_rst,
  input  logic         read_peer_up,
  output logic         read_valid,
  input  logic         read_ready,
  output logic [272:0] read_word
);

  logic write_ready;

  async_fifo #(
    .WIDTH      (273),
    .DEPTH_LOG2 (3)
  ) u_fifo (
    .write_clk     (write_clk),
    .write_rst     (write_rst),
    .write_peer_up (write_peer_up),
    .write_valid   (write_valid),
    .write_ready   (write_ready),
    .write_data    (write_word),
    .read_clk      (read_clk),
    .read_rst      (read_rst),
    .read_peer_up  (read_peer_up),
    .read_valid    (read_valid),
    .read_ready    (read_ready),
    .read_data     (read_word)
  );

  // The ingress has no back-pressure. Four instants per basic frame against a reader that takes one
  // in at most 16 clk_q cycles leave the FIFO far from full, and this checks it. A loss marker is
  // followed by no instant for at least one basic frame.
  assert property (@(posedge write_clk) disable iff (write_rst) !(write_valid && write_peer_up) || write_ready);

endmodule
