// Vector test of exu_fma and of exu_lane for every opcode.
module exu_fma_tb;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // FMA UNDER TEST
  logic [31:0] fma_a;
  logic [31:0] fma_b;
  logic [31:0] fma_c;
  logic [31:0] fma_result;

  exu_fma u_fma (
    .clk    (clk),
    .a      (fma_a),
    .b      (fma_b),
    .c      (fma_c),
    .result (fma_result)
  );

  // LANE UNDER TEST
  logic        in_valid;
  logic [5:0]  in_opcode;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic [31:0] in_imm;
  logic [4:0]  in_thread;
  logic        in_flip;
  logic        out_valid;
  logic [33:0] out_word;

  exu_lane u_lane (
    .clk       (clk),
    .in_valid  (in_valid),
    .in_opcode (in_opcode),
    .in_a      (in_a),
    .in_b      (in_b),
    .in_c      (in_c),
    .in_imm    (in_imm),
    .in_thread (in_thread),
    .in_flip   (in_flip),
    .out_valid (out_valid),
    .out_word  (out_word)
  );

  // VECTORS
  localparam int FMA_LATENCY = 4;   // result is read from the stage 4 registers
  localparam int LANE_LATENCY = 5;

  typedef struct {
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] expected;
  } fma_vector_t;

  typedef struct {
    logic [5:0]  opcode;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] imm;
    logic [4:0]  thread;
    logic        flip;
    logic [33:0] expected;
  } lane_vector_t;

  fma_vector_t  fma_vectors [$];
  lane_vector_t lane_vectors [$];
  logic         valid_sent [$];

  task automatic read_vectors(input string fma_file, input string lane_file);
    int fd;
    fma_vector_t f;
    lane_vector_t l;
    logic [31:0] a;
    logic [31:0] b;
    logic [31:0] c;
    logic [31:0] imm;
    logic [31:0] expected;
    logic [5:0]  opcode;
    logic [4:0]  thread;
    logic        flip;
    logic [33:0] word;
    fd = $fopen(fma_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", fma_file);
    while ($fscanf(fd, "%h %h %h %h\n", a, b, c, expected) == 4) begin
      f.a = a;
      f.b = b;
      f.c = c;
      f.expected = expected;
      fma_vectors.push_back(f);
    end
    $fclose(fd);
    fd = $fopen(lane_file, "r");
    if (fd == 0) $fatal(1, "cannot open %s", lane_file);
    while ($fscanf(fd, "%h %h %h %h %h %h %h %h\n", opcode, a, b, c, imm, thread, flip, word) == 8) begin
      l.opcode = opcode;
      l.a = a;
      l.b = b;
      l.c = c;
      l.imm = imm;
      l.thread = thread;
      l.flip = flip;
      l.expected = word;
      lane_vectors.push_back(l);
    end
    $fclose(fd);
  endtask

  int fma_errors = 0;
  int lane_errors = 0;
  int fma_checked = 0;
  int lane_checked = 0;

  initial begin
    string fma_file;
    string lane_file;
    int cycles;
    if (!$value$plusargs("fma=%s", fma_file)) fma_file = "build/lane/fma_vectors.hex";
    if (!$value$plusargs("lane=%s", lane_file)) lane_file = "build/lane/lane_vectors.hex";
    read_vectors(fma_file, lane_file);
    if (fma_vectors.size() == 0 || lane_vectors.size() == 0) $fatal(1, "no vectors read");
    cycles = (fma_vectors.size() > lane_vectors.size() ? fma_vectors.size() : lane_vectors.size()) + LANE_LATENCY + 1;

    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);

      // check
      if (i >= FMA_LATENCY && i - FMA_LATENCY < fma_vectors.size()) begin
        fma_vector_t f;
        f = fma_vectors[i - FMA_LATENCY];
        fma_checked++;
        if (fma_result !== f.expected) begin
          fma_errors++;
          if (fma_errors <= 20) $display("FMA  %08h * %08h + %08h: got %08h, expected %08h", f.a, f.b, f.c, fma_result, f.expected);
        end
      end
      if (i >= LANE_LATENCY && i - LANE_LATENCY < lane_vectors.size()) begin
        lane_vector_t l;
        l = lane_vectors[i - LANE_LATENCY];
        lane_checked++;
        if (out_word !== l.expected || out_valid !== valid_sent[i - LANE_LATENCY]) begin
          lane_errors++;
          if (lane_errors <= 20) $display("LANE op %02h a %08h b %08h c %08h imm %08h t %0d flip %0d: got %0b %09h, expected %0b %09h", l.opcode, l.a, l.b, l.c, l.imm, l.thread, l.flip, out_valid, out_word, valid_sent[i - LANE_LATENCY], l.expected);
        end
      end

      // drive
      if (i < fma_vectors.size()) begin
        fma_a = fma_vectors[i].a;
        fma_b = fma_vectors[i].b;
        fma_c = fma_vectors[i].c;
      end
      if (i < lane_vectors.size()) begin
        in_valid = 1'($urandom);
        valid_sent.push_back(in_valid);
        in_opcode = lane_vectors[i].opcode;
        in_a = lane_vectors[i].a;
        in_b = lane_vectors[i].b;
        in_c = lane_vectors[i].c;
        in_imm = lane_vectors[i].imm;
        in_thread = lane_vectors[i].thread;
        in_flip = lane_vectors[i].flip;
      end
    end

    $display("exu_fma: %0d vectors, %0d errors", fma_checked, fma_errors);
    $display("exu_lane: %0d vectors, %0d errors", lane_checked, lane_errors);
    if (fma_checked != fma_vectors.size() || lane_checked != lane_vectors.size()) $fatal(1, "not every vector was checked");
    if (fma_errors != 0 || lane_errors != 0) $fatal(1, "FAIL");
    $display("PASS");
    $finish;
  end

endmodule
