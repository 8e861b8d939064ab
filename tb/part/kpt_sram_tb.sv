module kpt_sram_tb;

  parameter int DEPTH = 64;
  localparam int AW = $clog2(DEPTH);

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic hold = 1'b0;
  logic req = 1'b0;
  logic write = 1'b0;
  logic [AW-1:0] addr = '0;
  logic [63:0] wdata = '0;
  logic [63:0] wmask = '0;
  logic [63:0] rdata;
  logic run = 1'b0;
  logic done;
  logic fail;
  logic [AW-1:0] fail_addr;
  logic bist_en;
  logic bist_men;
  logic bist_wen;
  logic bist_ren;
  logic [AW-1:0] bist_addr;
  logic [63:0] bist_din;
  logic [63:0] bist_bm;

  kpt_sram #(.DEPTH(DEPTH)) u_sram (
    .clk       (clk),
    .hold      (hold),
    .req       (req),
    .write     (write),
    .addr      (addr),
    .wdata     (wdata),
    .wmask     (wmask),
    .rdata     (rdata),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm)
  );

  kpt_bist_engine #(.DEPTH(DEPTH)) u_engine (
    .clk       (clk),
    .rst_n     (rst_n),
    .run       (run),
    .done      (done),
    .fail      (fail),
    .fail_addr (fail_addr),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .bist_bm   (bist_bm),
    .rdata     (rdata)
  );

  always #4 clk = ~clk;

  int errors = 0;

  // no macro access in the cycle before and after A_BIST_EN changes
  logic en_prev;
  logic access_prev;
  logic access;

  assign access = bist_en ? (bist_men & (bist_wen | bist_ren)) : (u_sram.men_q & (u_sram.wen_q | u_sram.ren_q));

  always @(posedge clk) begin
    en_prev <= bist_en;
    access_prev <= access;
    if (rst_n && en_prev != bist_en && (access || access_prev)) begin
      $error("macro access next to a change of A_BIST_EN");
      errors++;
    end
  end

  // stuck bit, forced into the array after every edge
  int stuck_addr = -1;
  int stuck_bit = 0;
  logic stuck_value = 1'b0;

  generate
    if (DEPTH == 64) begin : g_fault
      always @(posedge clk) if (stuck_addr >= 0) #1 u_sram.g_64.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
    end else if (DEPTH == 256) begin : g_fault
      always @(posedge clk) if (stuck_addr >= 0) #1 u_sram.g_256.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
    end else begin : g_fault
      always @(posedge clk) if (stuck_addr >= 0) #1 u_sram.g_512.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[stuck_addr][stuck_bit] = stuck_value;
    end
  endgenerate

  logic [63:0] model [DEPTH];

  task automatic access_word(input logic is_write, input int index, input logic [63:0] data, input logic [63:0] mask);
    @(negedge clk);
    req = 1'b1;
    write = is_write;
    addr = AW'(index);
    wdata = data;
    wmask = mask;
    @(negedge clk);
    req = 1'b0;
  endtask

  task automatic check_read(input int index);
    access_word(1'b0, index, '0, '0);
    // request cycle t, data usable in t+3
    @(negedge clk);
    @(negedge clk);
    if (rdata !== model[index]) begin
      $error("read %0d: %h expected %h", index, rdata, model[index]);
      errors++;
    end
  endtask

  task automatic run_bist(output int cycles);
    cycles = 0;
    @(negedge clk);
    run = 1'b1;
    while (!done || cycles < 2) begin
      @(negedge clk);
      cycles++;
      if (cycles > 20000) begin
        $error("BIST did not finish");
        errors++;
        break;
      end
    end
    run = 1'b0;
    @(negedge clk);
  endtask

  initial begin
    int cycles;
    logic [63:0] data;
    logic [63:0] mask;
    int index;

    repeat (3) @(negedge clk);
    rst_n = 1'b1;

    // functional path, masked writes
    for (int i = 0; i < DEPTH; i++) begin
      data = {$urandom, $urandom};
      access_word(1'b1, i, data, '1);
      model[i] = data;
    end
    for (int n = 0; n < 200; n++) begin
      index = $urandom_range(0, DEPTH - 1);
      data = {$urandom, $urandom};
      mask = {$urandom, $urandom};
      access_word(1'b1, index, data, mask);
      model[index] = (model[index] & ~mask) | (data & mask);
      check_read($urandom_range(0, DEPTH - 1));
    end

    // hold blocks a write
    hold = 1'b1;
    access_word(1'b1, 5, ~model[5], '1);
    hold = 1'b0;
    check_read(5);

    // clean run
    run_bist(cycles);
    if (fail) begin
      $error("clean BIST failed at %0d", fail_addr);
      errors++;
    end
    $display("BIST DEPTH=%0d cycles=%0d fail=%0b", DEPTH, cycles, fail);
    if (DEPTH == 512 && cycles > 6000) begin
      $error("BIST took %0d cycles", cycles);
      errors++;
    end

    // march c- leaves every word at 0
    model[DEPTH - 1] = '0;
    check_read(DEPTH - 1);

    // stuck at 1, found by the first r0
    stuck_addr = DEPTH - 3;
    stuck_bit = 37;
    stuck_value = 1'b1;
    run_bist(cycles);
    if (!fail || fail_addr != AW'(DEPTH - 3)) begin
      $error("stuck-at-1 at %0d: fail=%0b fail_addr=%0d", DEPTH - 3, fail, fail_addr);
      errors++;
    end

    // stuck at 0, found by the first r1
    stuck_addr = 2;
    stuck_bit = 0;
    stuck_value = 1'b0;
    run_bist(cycles);
    if (!fail || fail_addr != AW'(2)) begin
      $error("stuck-at-0 at 2: fail=%0b fail_addr=%0d", fail, fail_addr);
      errors++;
    end
    stuck_addr = -1;

    // the next run clears the result
    run_bist(cycles);
    if (fail || !done) begin
      $error("result not cleared by a new run");
      errors++;
    end

    if (errors == 0) begin
      $display("PASS kpt_sram DEPTH=%0d", DEPTH);
    end else begin
      $display("FAIL kpt_sram DEPTH=%0d errors=%0d", DEPTH, errors);
    end
    $finish;
  end

endmodule
