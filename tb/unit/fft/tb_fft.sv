// Unit testbench of the transform, replaying vectors from the model.
module tb_fft;

  localparam int MaxLines = 200000;

  logic         clk = 1'b0;
  logic         core_rst;
  logic         adv;
  logic [7:0]   frame_cycle;
  logic [27:0]  ring_sample;
  logic [27:0]  bin_sample;
  logic [7:0]   fft_tag;
  logic [27:0]  fft_out_data;
  logic [5:0]   fft_out_index;
  logic [7:0]   fft_out_tag;
  logic         out_read_en;
  logic [5:0]   out_read_addr;
  logic [63:0]  out_read_data;

  leq_fft dut (
    .clk           (clk),
    .core_rst      (core_rst),
    .scan_en       (1'b0),
    .adv           (adv),
    .frame_cycle   (frame_cycle),
    .ring_sample   (ring_sample),
    .bin_sample    (bin_sample),
    .fft_tag       (fft_tag),
    .fft_out_data  (fft_out_data),
    .fft_out_index (fft_out_index),
    .fft_out_tag   (fft_out_tag),
    .out_read_en   (out_read_en),
    .out_read_addr (out_read_addr),
    .out_read_data (out_read_data)
  );

  always #1 clk = !clk;

  logic [255:0] vectors [MaxLines];
  logic [31:0]  count [1];
  logic [255:0] line;
  int           errors = 0;
  int           data_checks = 0;
  int           read_checks = 0;
  string        directory;

  task automatic fail(input string what, input int number);
    errors++;
    if (errors <= 10) begin
      $display("line %0d: %s", number, what);
    end
  endtask

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      directory = ".";
    end
    $readmemh({directory, "/count.hex"}, count);
    $readmemh({directory, "/vectors.hex"}, vectors, 0, count[0] - 1);

    @(negedge clk);
    for (int number = 0; number < int'(count[0]); number++) begin
      line = vectors[number];
      core_rst = line[0];
      adv = line[1];
      frame_cycle = line[9:2];
      ring_sample = line[37:10];
      bin_sample = line[65:38];
      fft_tag = line[73:66];
      out_read_en = line[74];
      out_read_addr = line[80:75];

      @(negedge clk);
      if (line[96]) begin
        data_checks++;
        if (fft_out_data !== line[127:100] || fft_out_index !== line[133:128]) begin
          fail($sformatf("output %h index %0d, expected %h index %0d",
                         fft_out_data, fft_out_index, line[127:100], line[133:128]), number);
        end
      end
      if (line[97] && fft_out_tag !== line[141:134]) begin
        fail($sformatf("tag %h, expected %h", fft_out_tag, line[141:134]), number);
      end
      if (line[98]) begin
        read_checks++;
        if (out_read_data[27:0] !== line[169:142]) begin
          fail($sformatf("read X %h, expected %h", out_read_data[27:0], line[169:142]), number);
        end
      end
      if (line[99] && out_read_data[55:28] !== line[197:170]) begin
        fail($sformatf("read Y %h, expected %h", out_read_data[55:28], line[197:170]), number);
      end
    end

    $display("%0d lines, %0d output checks, %0d read checks, %0d errors",
             count[0], data_checks, read_checks, errors);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL");
    end
    $finish;
  end

endmodule
