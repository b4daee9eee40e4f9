// Memory BIST of the group through the register port, clean and with a planted fault per partition.
module bist_group_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam logic [15:0] ADDR_ID          = 16'h0000;
  localparam logic [15:0] ADDR_BIST_CTRL   = 16'h0030;
  localparam logic [15:0] ADDR_BIST_STATUS = 16'h0034;
  localparam logic [15:0] WORD_BIST_INJECT = 16'h0010;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         clk_reg = 1'b0;
  logic         rst_reg_n = 1'b0;
  logic         reg_req = 1'b0;
  logic         reg_write = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;
  logic [319:0] sym_data;
  logic         sym_valid;
  logic         sym_pilot;
  logic [8:0]   scan_out;
  int           errors = 0;

  eq_group dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .smp_data  (384'd0),
    .smp_valid (1'b0),
    .smp_pilot (1'b0),
    .sym_data  (sym_data),
    .sym_valid (sym_valid),
    .sym_pilot (sym_pilot),
    .clk_reg   (clk_reg),
    .rst_reg_n (rst_reg_n),
    .reg_req   (reg_req),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (9'd0),
    .scan_out  (scan_out)
  );

  // CLOCKS
  // Core at 941 ps, register port at 8 ns

  always #0.4705 clk = ~clk;
  always #4 clk_reg = ~clk_reg;

  initial begin
    #2ms;
    $error("watchdog: no result after 2 ms");
    $display("BENCH FAIL");
    $finish;
  end

  // REGISTER PORT

  task automatic access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata);
    @(posedge clk_reg);
    reg_write <= write;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    reg_req   <= 1'b1;
    while (reg_ack !== 1'b1) begin
      @(posedge clk_reg);
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
    while (reg_ack !== 1'b0) begin
      @(posedge clk_reg);
    end
  endtask

  task automatic write_register(input logic [15:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    access(1'b1, addr, wdata, unused);
  endtask

  task automatic read_register(input logic [15:0] addr, output logic [31:0] rdata);
    access(1'b0, addr, 32'd0, rdata);
  endtask

  function automatic logic [15:0] partition_address(input int partition, input logic [15:0] word);
    return 16'((partition + 1) << 12) | (word << 2);
  endfunction

  // BIST RUN
  // Starts the controller, waits for done and compares the status with the expected fail flags.

  task automatic run_bist(input string name, input logic [23:0] expected_fail);
    logic [31:0] status;
    int          polls;

    write_register(ADDR_BIST_CTRL, 32'd1);
    polls = 0;
    do begin
      read_register(ADDR_BIST_STATUS, status);
      polls++;
    end while (status[1] !== 1'b1 && polls < 200);
    $display("%s: status 0x%08h after %0d polls", name, status, polls);
    if (status[1] !== 1'b1 || status[0] !== 1'b0) begin
      $error("%s: BIST did not finish", name);
      errors++;
    end else if (status[31:8] !== expected_fail || status[2] !== (|expected_fail)) begin
      $error("%s: fail flags 0x%06h, expected 0x%06h", name, status[31:8], expected_fail);
      errors++;
    end
  endtask

  // SEQUENCE

  initial begin
    logic [31:0] value;
    logic [23:0] planted;

    repeat (20) @(posedge clk_reg);
    rst_n     <= 1'b1;
    rst_reg_n <= 1'b1;
    repeat (10) @(posedge clk_reg);

    read_register(ADDR_ID, value);
    if (value !== 32'h5E0A_0001) begin
      $error("ID reads 0x%08h", value);
      errors++;
    end

    run_bist("clean", 24'd0);

    // One planted fault in every partition, macro n mod 3 of partition n
    planted = '0;
    for (int partition = 0; partition < 8; partition++) begin
      write_register(partition_address(partition, WORD_BIST_INJECT), {29'd0, 2'(partition % 3), 1'b1});
      planted[3 * partition + partition % 3] = 1'b1;
    end
    for (int partition = 0; partition < 8; partition++) begin
      read_register(partition_address(partition, WORD_BIST_INJECT), value);
      if (value !== {29'd0, 2'(partition % 3), 1'b1}) begin
        $error("BIST_INJECT of partition %0d reads 0x%08h", partition, value);
        errors++;
      end
    end
    run_bist("planted", planted);

    // The other two macros of partition 0 in turn
    for (int partition = 0; partition < 8; partition++) begin
      write_register(partition_address(partition, WORD_BIST_INJECT), 32'd0);
    end
    for (int macro = 1; macro < 3; macro++) begin
      write_register(partition_address(0, WORD_BIST_INJECT), {29'd0, 2'(macro), 1'b1});
      run_bist($sformatf("planted partition 0 macro %0d", macro), 24'(1 << macro));
    end
    write_register(partition_address(0, WORD_BIST_INJECT), 32'd0);

    run_bist("clean again", 24'd0);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
