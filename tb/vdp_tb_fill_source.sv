module vdp_tb_fill_source (
  input  logic         clk,
  input  logic         hold,
  input  logic         quiet,
  output logic         rf_valid,
  output logic [127:0] rf_data,
  input  logic         rf_ready
);

  localparam int Capacity = 16384;

  logic [127:0] queue [Capacity];
  int           pushed = 0;
  int           sent = 0;
  int           valid_percent = 100;
  int           gap = 0;
  int           idle = 0;
  int           errors = 0;
  bit           chaos = 0;

  initial begin
    rf_valid = 0;
    rf_data = 0;
  end

  task automatic push(input logic [127:0] word);
    if (pushed - sent >= Capacity)
      $fatal(1, "fill queue overflow");
    queue[pushed % Capacity] = word;
    pushed++;
  endtask

  task automatic flush();
    sent = pushed;
    idle = 0;
    rf_valid <= 0;
  endtask

  function automatic bit drained();
    return sent == pushed;
  endfunction

  function automatic logic [127:0] junk();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // a word once offered is held until taken; gap adds idle cycles after each word
  always @(posedge clk) begin
    if (hold && rf_ready) begin
      $display("ERROR %t rf_ready high while the core is in reset", $realtime);
      errors++;
    end
    if (quiet && rf_valid && rf_ready) begin
      $display("ERROR %t transfer on rf_ready while the core is in reset", $realtime);
      errors++;
    end
    if (rf_valid && rf_ready) begin
      sent++;
      idle = gap;
    end
    if (chaos) begin
      rf_valid <= $urandom;
      rf_data <= junk();
    end else if (!rf_valid || rf_ready) begin
      if (idle > 0) begin
        idle--;
        rf_valid <= 0;
        rf_data <= junk();
      end else if (sent < pushed && int'($urandom_range(99)) < valid_percent) begin
        rf_valid <= 1;
        rf_data <= queue[sent % Capacity];
      end else begin
        rf_valid <= 0;
        rf_data <= junk();
      end
    end
  end

endmodule
