  // register port, four-phase handshake on reg_clk
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_SLIPS = 12'h008;
  localparam int REG_TIMEOUT = 1000;

  function automatic logic [11:0] link_errors_address(input int n);
    return 12'h010 + 12'(4 * n);
  endfunction

  function automatic logic [11:0] link_drops_address(input int n);
    return 12'h020 + 12'(4 * n);
  endfunction

  function automatic logic [11:0] slot_config_address(input int slot);
    return 12'h400 + 12'(8 * slot);
  endfunction

  function automatic logic [11:0] slot_status_address(input int slot);
    return 12'h404 + 12'(8 * slot);
  endfunction

  function automatic logic [11:0] plane_state_address(input int plane, input int slot, input bit high);
    return (plane == 0 ? 12'h800 : 12'hC00) + 12'(8 * slot) + (high ? 12'h4 : 12'h0);
  endfunction

  function automatic logic [31:0] slot_config_word(input bit enable, input int target, input int slew, input int rate_limit);
    return {9'd0, 12'(rate_limit), 8'(slew), 2'(target), enable};
  endfunction

  // raises the request in the cycle after the call
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge reg_clk);
    #0.2;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < REG_TIMEOUT);
    read_data = reg_rdata;

    // a port that never answers leaves nothing to test
    if (waited >= REG_TIMEOUT) begin
      fail($sformatf("no acknowledge for address 0x%03x", address));
      finish_run();
    end
    #0.2;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < REG_TIMEOUT) begin
      @(posedge reg_clk);
      waited++;
    end
    if (waited >= REG_TIMEOUT) begin
      fail($sformatf("acknowledge for address 0x%03x never falls", address));
      finish_run();
    end
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  task automatic reg_write_word(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    reg_access(1'b1, address, data, ignored);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string name);
    logic [31:0] data;
    reg_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s reads 0x%08x, expected 0x%08x under mask 0x%08x", name, data, value, mask));
  endtask

  // counters of all four links and the slip word, for differences
  typedef struct {
    logic [31:0] slips;
    logic [31:0] errors [4];
    logic [31:0] drops [4];
  } counters_t;

  task automatic read_counters(output counters_t counters);
    reg_read(ADDRESS_SLIPS, counters.slips);
    for (int n = 0; n < 4; n++) begin
      reg_read(link_errors_address(n), counters.errors[n]);
      reg_read(link_drops_address(n), counters.drops[n]);
    end
  endtask

  function automatic int field_delta(input logic [31:0] later, input logic [31:0] earlier, input bit high);
    return high ? int'(16'(later[31:16] - earlier[31:16])) : int'(16'(later[15:0] - earlier[15:0]));
  endfunction

  // no acknowledge while either side is in reset
  int reg_reset_edges = 0;
  int core_reset_reg_edges = 0;
  always @(posedge reg_clk) begin
    reg_reset_edges <= reg_rst_n ? 0 : reg_reset_edges + 1;
    core_reset_reg_edges <= core_rst_n ? 0 : core_reset_reg_edges + 1;
    if (reg_ack && (reg_reset_edges >= 2 || core_reset_reg_edges >= 4))
      fail("reg_ack high during a reset");
  end
