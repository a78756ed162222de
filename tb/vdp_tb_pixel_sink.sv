module vdp_tb_pixel_sink (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         quiet,
  input  logic         px_valid,
  input  logic [127:0] px_data,
  output logic         px_ready
);

  localparam int Capacity = 4096;

  logic [127:0] expected [Capacity];
  logic [3:0]   kind [Capacity];
  logic [127:0] reports [$];
  int           count = 0;
  int           received = 0;
  int           errors = 0;
  bit           armed = 0;

  // ready patterns: 0 random at ready_percent, 1 toggling, 2 held low, 3 bursts
  int           mode = 0;
  int           ready_percent = 100;
  int           burst = 0;
  bit           toggle = 0;

  logic         held_valid = 0;
  logic [127:0] held_data;

  initial px_ready = 0;

  // a word of kind 1 is a report: its first 32 bits are checked, the rest are measured values
  task automatic load(input string name, input string kinds, input int length);
    if (length > Capacity)
      $fatal(1, "pixel file %s has %0d words", name, length);
    if (length > 0) begin
      $readmemh(name, expected, 0, length - 1);
      $readmemh(kinds, kind, 0, length - 1);
    end
    count = length;
    received = 0;
    reports.delete();
  endtask

  task automatic restart();
    received = 0;
    reports.delete();
  endtask

  function automatic bit done();
    return received == count;
  endfunction

  always @(posedge clk) begin
    if (quiet && px_valid) begin
      $display("ERROR %t px_valid high while the core is in reset", $realtime);
      errors++;
    end

    if (armed) begin

      // a stalled word stays valid and unchanged
      if (held_valid && rst_n && !quiet && (!px_valid || px_data !== held_data)) begin
        $display("ERROR %t stalled pixel word %0d changed or was withdrawn: %h valid %b", $realtime,
                 received, px_data, px_valid);
        errors++;
      end

      if (px_valid && px_ready) begin
        if (received >= count) begin
          $display("ERROR %t extra pixel word %h after %0d", $realtime, px_data, count);
          errors++;
        end else if (kind[received] == 1) begin
          if (px_data[31:0] !== expected[received][31:0]) begin
            $display("ERROR %t report word %0d is %h, expected tag %h", $realtime, received, px_data,
                     expected[received][31:0]);
            errors++;
          end
          reports.push_back(px_data);
        end else if (px_data !== expected[received]) begin
          $display("ERROR %t pixel word %0d is %h, expected %h", $realtime, received, px_data,
                   expected[received]);
          errors++;
        end
        received++;
      end
    end
    held_valid <= px_valid && !px_ready;
    held_data <= px_data;

    case (mode)
      1: begin
        toggle = !toggle;
        px_ready <= toggle;
      end
      2: px_ready <= 0;
      3: begin
        if (burst == 0)
          burst = 1 + int'($urandom_range(40));
        burst--;
        if (burst == 0)
          toggle = !toggle;
        px_ready <= toggle;
      end
      default: px_ready <= int'($urandom_range(99)) < ready_percent;
    endcase
  end

endmodule
