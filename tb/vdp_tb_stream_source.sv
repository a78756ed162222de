module vdp_tb_stream_source (
  input  logic        clk,
  input  logic        hold,
  input  logic        quiet,
  output logic        bs_valid,
  output logic [31:0] bs_data,
  input  logic        bs_ready
);

  localparam int Capacity = 8192;

  logic [31:0] words [Capacity];
  int          count = 0;
  int          sent = 0;
  int          valid_percent = 100;
  int          delay = 0;
  int          gap = 0;
  int          idle = 0;
  bit          enabled = 0;
  bit          chaos = 0;
  int          errors = 0;

  initial begin
    bs_valid = 0;
    bs_data = 0;
  end

  task automatic load(input string name, input int length);
    if (length > Capacity)
      $fatal(1, "stream file %s has %0d words", name, length);
    if (length > 0)
      $readmemh(name, words, 0, length - 1);
    count = length;
    sent = 0;
  endtask

  // delay holds the first word back for that many enabled cycles, and gap adds idle cycles after
  // each word
  task automatic restart();
    sent = 0;
    idle = delay;
    bs_valid <= 0;
  endtask

  function automatic bit done();
    return sent >= count;
  endfunction

  // a word once offered is held until taken, and junk is driven while invalid
  always @(posedge clk) begin
    if (hold && bs_ready) begin
      $display("ERROR %t bs_ready high while the core is in reset", $realtime);
      errors++;
    end
    if (quiet && bs_valid && bs_ready) begin
      $display("ERROR %t transfer on bs_ready while the core is in reset", $realtime);
      errors++;
    end
    if (bs_valid && bs_ready) begin
      sent++;
      idle = gap;
    end
    if (chaos) begin
      bs_valid <= $urandom;
      bs_data <= $urandom;
    end else if (!bs_valid || bs_ready) begin
      if (enabled && idle > 0) begin
        idle--;
        bs_valid <= 0;
        bs_data <= $urandom;
      end else if (enabled && sent < count && int'($urandom_range(99)) < valid_percent) begin
        bs_valid <= 1;
        bs_data <= words[sent];
      end else begin
        bs_valid <= 0;
        bs_data <= $urandom;
      end
    end
  end

endmodule
