// Register file in the core domain, with the table command path.
module cbt_regs (
  input  logic         clk,
  input  logic         rst_n_sync,          // registered core reset, test_mode included
  input  logic         scan_en,

  // BRIDGE
  input  logic         req,
  input  logic [11:0]  req_addr,
  input  logic         req_write,
  input  logic [31:0]  req_wdata,
  output logic         ack,
  output logic [31:0]  ack_rdata,
  output logic         ack_error,
  output logic         core_ready,

  // CONTROL
  output logic         age_enable,
  output logic [31:0]  age_interval,
  output logic         age_interval_load,

  // COUNTER EVENTS
  input  logic [3:0]   lookup_sbe_count,
  input  logic [3:0]   lookup_dbe_count,
  input  logic         event_learned,
  input  logic         event_insert_failed,
  input  logic         event_aged,
  input  logic         event_uncorrectable,
  input  logic         event_sn_malformed,
  input  logic         event_sn_truncated,
  input  logic         event_moved,

  // TABLE COMMANDS
  output logic         cpu_valid,
  output logic [2:0]   cpu_op,
  output logic [1:0]   cpu_way,
  output logic [10:0]  cpu_index,
  output logic [119:0] cpu_data,
  output logic [7:0]   cpu_check,
  output logic [1:0]   cpu_copy,
  input  logic         cpu_done,
  input  logic [1:0]   cpu_status,
  input  logic [119:0] cpu_rdata,
  input  logic [7:0]   cpu_rcheck,
  input  logic         cpu_rvalid,
  input  logic         cpu_rhit
);

  import cbt_pkg::*;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_AGE_INTERVAL = 12'h008;
  localparam logic [11:0] ADDR_STATUS = 12'h00C;
  localparam logic [11:0] ADDR_COUNTER_FIRST = 12'h010;
  localparam logic [11:0] ADDR_TBL_CMD = 12'h040;
  localparam logic [11:0] ADDR_TBL_STATUS = 12'h044;
  localparam logic [11:0] ADDR_TBL_CHECK = 12'h048;
  localparam logic [11:0] ADDR_TBL_DATA0 = 12'h050;
  localparam logic [11:0] ADDR_TBL_DATA1 = 12'h054;
  localparam logic [11:0] ADDR_TBL_DATA2 = 12'h058;
  localparam logic [11:0] ADDR_TBL_DATA3 = 12'h05C;

  localparam logic [31:0] ID_VALUE = 32'hCB70_0001;
  localparam logic [31:0] AGE_INTERVAL_RESET = 32'd1_200_000_000;
  localparam int COUNTERS = 9;

  logic         reset;
  logic         learn_enable;
  logic         req_sync;
  logic         armed;
  logic         access;
  logic         respond;             // access one cycle later
  logic         capture;
  logic [44:0]  request_next;
  logic [44:0]  request_q;
  logic [11:0]  access_addr;
  logic         access_write;
  logic [31:0]  access_wdata;
  logic         write_strobe;
  logic [31:0]  read_value;
  logic         read_error;
  logic [31:0]  read_value_q;
  logic         read_error_q;

  logic [31:0]  counter [COUNTERS];
  logic [3:0]   counter_increment [COUNTERS];
  logic [COUNTERS-1:0] counter_clear;

  logic         table_busy;
  logic [1:0]   table_status;
  logic         table_valid;
  logic         table_hit;
  logic [7:0]   table_check;
  logic [119:0] table_data;
  logic         command_write;
  logic         command_start;
  logic         command_refused;
  logic         result_load;
  logic [145:0] command_next;
  logic [145:0] command_q;

  assign reset = !rst_n_sync;

  // REQUEST ACCEPT
  cbt_sync #(
    .WIDTH(1)
  ) u_req_sync (
    .clk(clk),
    .d  (req),
    .q  (req_sync)
  );

  // After a core reset a request is taken only once it has been seen low, so a
  // request raised before the reset is never served. The bridge treats the core as
  // in reset until then.
  always_ff @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
    end else if (!req_sync) begin
      armed <= 1'b1;
    end
  end

  assign core_ready = armed;
  assign capture = armed && req_sync && !access && !respond && !ack;

  // The answer leaves one cycle after the access, so that the read multiplexer and
  // the wire to the bridge each get a cycle. The handshake has cycles to spare.
  always_ff @(posedge clk) begin
    if (reset) begin
      access <= 1'b0;
      respond <= 1'b0;
    end else begin
      access <= capture;
      respond <= access;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      ack <= 1'b0;
    end else if (respond) begin
      ack <= 1'b1;
    end else if (!req_sync) begin
      ack <= 1'b0;
    end
  end

  // Address and data are held by the bridge while the request is high.
  assign request_next = {req_addr, req_write, req_wdata};

  for (genvar g = 0; g < 3; g++) begin : g_capture
    localparam int LSB = 16 * g;
    localparam int MSB = (LSB + 15 > 44) ? 44 : LSB + 15;
    logic capture_clk;
    logic [MSB-LSB:0] group_q;

    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (capture || reset),
      .test_enable(scan_en),
      .gated_clk  (capture_clk)
    );

    always_ff @(posedge capture_clk) begin
      group_q <= request_next[MSB:LSB];
    end

    assign request_q[MSB:LSB] = group_q;
  end

  assign {access_addr, access_write, access_wdata} = request_q;

  assign write_strobe = access && access_write;

  // READ DATA AND ERRORS
  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (access_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {30'd0, age_enable, learn_enable};
      ADDR_AGE_INTERVAL: read_value = age_interval;
      ADDR_STATUS: read_value = {31'd0, table_busy};
      ADDR_TBL_CMD: read_error = access_write && (table_busy || command_refused);
      ADDR_TBL_STATUS: read_value = {27'd0, table_hit, table_valid, table_status, table_busy};
      ADDR_TBL_CHECK: read_value = {24'd0, table_check};
      ADDR_TBL_DATA0: read_value = table_data[31:0];
      ADDR_TBL_DATA1: read_value = table_data[63:32];
      ADDR_TBL_DATA2: read_value = table_data[95:64];
      ADDR_TBL_DATA3: read_value = {8'd0, table_data[119:96]};
      default: begin
        read_error = 1'b1;
        for (int i = 0; i < COUNTERS; i++) begin
          if (access_addr == ADDR_COUNTER_FIRST + 12'(4 * i)) begin
            read_value = counter[i];
            read_error = 1'b0;
          end
        end
      end
    endcase
  end

  // Not reset, so the bridge still takes stable data when a core reset clears
  // ack after the bridge has seen it high.
  always_ff @(posedge clk) begin
    if (access) begin
      read_value_q <= access_write ? 32'd0 : read_value;
      read_error_q <= read_error;
    end
  end

  always_ff @(posedge clk) begin
    if (respond) begin
      ack_rdata <= read_value_q;
      ack_error <= read_error_q;
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      learn_enable <= 1'b1;
      age_enable <= 1'b0;
    end else if (write_strobe && access_addr == ADDR_CTRL) begin
      learn_enable <= access_wdata[0];
      age_enable <= access_wdata[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age_interval <= AGE_INTERVAL_RESET;
    end else if (write_strobe && access_addr == ADDR_AGE_INTERVAL) begin
      age_interval <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      age_interval_load <= 1'b0;
    end else begin
      age_interval_load <= write_strobe && access_addr == ADDR_AGE_INTERVAL;
    end
  end

  // COUNTERS
  // Order follows the address map from 0x010. Each counter saturates at all ones.
  // The increment is registered beside its counter, and a write in the cycle in
  // which it is added clears the counter and loses it.
  always_comb begin
    counter_increment[0] = lookup_sbe_count;
    counter_increment[1] = lookup_dbe_count;
    counter_increment[2] = {3'd0, event_learned};
    counter_increment[3] = {3'd0, event_insert_failed};
    counter_increment[4] = {3'd0, event_aged};
    counter_increment[5] = {3'd0, event_uncorrectable};
    counter_increment[6] = {3'd0, event_sn_malformed};
    counter_increment[7] = {3'd0, event_sn_truncated};
    counter_increment[8] = {3'd0, event_moved};
  end

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [3:0]  increment_q;
    logic [15:0] low_q;
    logic [15:0] high_q;
    logic [15:0] high_next_q;    // high_q + 1, one cycle behind
    logic        high_full_q;    // high_q all ones, one cycle behind
    logic        low_upper_full_q;  // low_q[15:4] all ones
    logic [4:0]  nibble_sum;
    logic        nibble_carry;
    logic        low_carry;
    logic [15:0] low_next;
    logic        low_upper_full_next;

    assign counter_clear[i] = write_strobe && access_addr == ADDR_COUNTER_FIRST + 12'(4 * i);

    always_ff @(posedge clk) begin
      if (reset) begin
        increment_q <= '0;
      end else begin
        increment_q <= counter_increment[i];
      end
    end

    // The carry out of the lower half is the carry of its low four bits, taken only
    // when the registered flag says that bits 4 to 15 are all ones. The flag is formed
    // again from low_q in every cycle rather than held.
    assign nibble_sum = {1'b0, low_q[3:0]} + {1'b0, increment_q};
    assign nibble_carry = nibble_sum[4];
    assign low_carry = nibble_carry && low_upper_full_q;
    assign low_next = {low_q[15:4] + {11'd0, nibble_carry}, nibble_sum[3:0]};
    assign low_upper_full_next = nibble_carry ? low_q[15:4] == 12'hFFE : low_q[15:4] == 12'hFFF;

    // The upper half takes its increment and all-ones flag from registers that lag
    // high_q by one cycle. That is safe because the lower half cannot carry in the
    // cycle after high_q changes: it then holds at most 14, and increments are at
    // most 15.
    always_ff @(posedge clk) begin
      if (reset || counter_clear[i]) begin
        low_q <= '0;
        high_q <= '0;
        low_upper_full_q <= 1'b0;
      end else if (low_carry && high_full_q) begin
        low_q <= '1;
        high_q <= '1;
        low_upper_full_q <= 1'b1;
      end else begin
        low_q <= low_next;
        low_upper_full_q <= low_upper_full_next;
        if (low_carry) begin
          high_q <= high_next_q;
        end
      end
    end

    always_ff @(posedge clk) begin
      high_next_q <= high_q + 16'd1;
      high_full_q <= high_q == 16'hFFFF;
    end

    assign counter[i] = {high_q, low_q};
  end

  // TABLE COMMAND START
  // Opcode 7 has no command and is refused like a write while busy.
  assign command_write = write_strobe && access_addr == ADDR_TBL_CMD;
  assign command_refused = access_wdata[2:0] == 3'd7;
  assign command_start = command_write && !table_busy && !command_refused;

  always_ff @(posedge clk) begin
    if (reset) begin
      cpu_valid <= 1'b0;
    end else begin
      cpu_valid <= command_start;
    end
  end

  // The command fields are copied at the start, so TBL_DATA and TBL_CHECK may be
  // rewritten while the command runs.
  assign command_next = {
    access_wdata[2:0],
    access_wdata[5:4],
    access_wdata[26:16],
    table_data,
    table_check,
    access_wdata[29:28]
  };

  for (genvar g = 0; g < 10; g++) begin : g_command
    localparam int LSB = 16 * g;
    localparam int MSB = (LSB + 15 > 145) ? 145 : LSB + 15;
    logic command_clk;
    logic [MSB-LSB:0] group_q;

    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (command_start || reset),
      .test_enable(scan_en),
      .gated_clk  (command_clk)
    );

    always_ff @(posedge command_clk) begin
      group_q <= command_next[MSB:LSB];
    end

    assign command_q[MSB:LSB] = group_q;
  end

  assign {cpu_op, cpu_way, cpu_index, cpu_data, cpu_check, cpu_copy} = command_q;

  // TABLE COMMAND RESULT
  always_ff @(posedge clk) begin
    if (reset) begin
      table_busy <= 1'b0;
    end else if (command_start) begin
      table_busy <= 1'b1;
    end else if (cpu_done) begin
      table_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_status <= '0;
      table_valid <= 1'b0;
      table_hit <= 1'b0;
    end else if (cpu_done) begin
      table_status <= cpu_status;
      table_valid <= cpu_rvalid;
      table_hit <= cpu_rhit;
    end
  end

  // READ and STASH_READ results take precedence over a register write in the same cycle.
  assign result_load = cpu_done && (cpu_op == CPU_READ || cpu_op == CPU_STASH_READ);

  always_ff @(posedge clk) begin
    if (reset) begin
      table_check <= '0;
    end else if (result_load) begin
      table_check <= cpu_rcheck;
    end else if (write_strobe && access_addr == ADDR_TBL_CHECK) begin
      table_check <= access_wdata[7:0];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      table_data <= '0;
    end else if (result_load) begin
      table_data <= cpu_rdata;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_TBL_DATA0: table_data[31:0] <= access_wdata;
        ADDR_TBL_DATA1: table_data[63:32] <= access_wdata;
        ADDR_TBL_DATA2: table_data[95:64] <= access_wdata;
        ADDR_TBL_DATA3: table_data[119:96] <= access_wdata[23:0];
        default: ;
      endcase
    end
  end

endmodule
