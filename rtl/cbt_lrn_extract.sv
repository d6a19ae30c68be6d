// Snoop skid buffer and header extractor that turns snooped frames into learn events.
module cbt_lrn_extract (
  input  logic         clk,
  input  logic         rst_n_sync,
  input  logic         scan_en,

  // SNOOP PORT REGISTERS
  input  logic         port_valid,
  input  logic [511:0] port_header,
  input  logic [15:0]  port_meta,
  output logic         sn_ready,

  // VLAN MAP
  input  logic         map_hold,
  output logic         map_lookup_valid,
  output logic [11:0]  map_lookup_vlan,
  input  logic [15:0]  map_tag,

  // EVENT FIFO
  output logic         event_push,
  output logic [43:0]  event_key,
  output logic [47:0]  event_mac,
  output logic [15:0]  event_tag,
  output logic [9:0]   event_ap,
  input  logic         event_pop,

  // DROP PULSES
  output logic         malformed,
  output logic         truncated
);

  localparam int FRAME_BITS = 528;
  localparam int EVENT_CAPACITY = 64;

  localparam logic [1:0] KIND_DHCP = 2'd0;
  localparam logic [1:0] KIND_ARP = 2'd1;
  localparam logic [1:0] KIND_ROAM = 2'd2;

  localparam logic [15:0] TPID_VLAN = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4 = 16'h0800;
  localparam logic [15:0] ETHERTYPE_ARP = 16'h0806;
  localparam logic [7:0] PROTOCOL_UDP = 8'd17;
  localparam logic [15:0] PORT_DHCP_CLIENT = 16'd68;
  localparam logic [15:0] PORT_ROAM = 16'd5246;

  logic rst;

  assign rst = ~rst_n_sync;

  // SKID BUFFER
  // The port register loads only while sn_ready is high and keeps its frame
  // otherwise. A frame that cannot enter the pipeline moves into the skid
  // entry, and sn_ready stays low while the skid entry is full, so the frame
  // in flight behind a falling sn_ready is never lost.
  logic                  ready_q;
  logic                  ready_prev;
  logic                  port_held;
  logic                  skid_valid;
  logic [FRAME_BITS-1:0] skid_frame;
  logic                  port_full;
  logic                  entry_valid;
  logic                  entry_ok;
  logic                  take;
  logic                  skid_load;
  logic                  skid_valid_next;
  logic                  port_held_next;
  logic [FRAME_BITS-1:0] entry_frame;

  assign port_full = (port_valid & ready_prev) | port_held;
  assign entry_valid = skid_valid | port_full;
  assign entry_frame = skid_valid ? skid_frame : {port_header, port_meta};
  assign take = entry_valid & entry_ok;
  assign skid_load = ~skid_valid & port_full & ~entry_ok;
  assign skid_valid_next = entry_valid & ~entry_ok;
  assign port_held_next = skid_valid & port_full;

  localparam int SKID_GATES = FRAME_BITS / 16;

  logic [SKID_GATES-1:0] skid_clk;

  for (genvar g = 0; g < SKID_GATES; g++) begin : g_skid
    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (skid_load | rst),
      .test_enable(scan_en),
      .gated_clk  (skid_clk[g])
    );

    logic [15:0] slice_q;

    always_ff @(posedge skid_clk[g]) begin
      slice_q <= entry_frame[g*16 +: 16];
    end

    assign skid_frame[g*16 +: 16] = slice_q;
  end

  // IN-FLIGHT COUNT
  // Every frame taken into the pipeline holds one event FIFO entry until it
  // is dropped or popped, so a full FIFO stops the pipeline at its entry.
  logic       drop;
  logic [6:0] reserved;
  logic [6:0] reserved_next;
  logic [7:0] committed_next;
  logic       reserved_clk;

  assign entry_ok = ~map_hold & (reserved < 7'(EVENT_CAPACITY));
  assign reserved_next = reserved + 7'(take) - 7'(drop) - 7'(event_pop);

  // A transfer may be under way while this is computed, so it is counted
  // too. Drops and pops of this cycle are left out to keep the classifier
  // off the sn_ready path, which only delays the rise of sn_ready by a cycle.
  assign committed_next = 8'(reserved) + 8'(take) + 8'(skid_valid_next) + 8'(port_held_next) + 8'(ready_q);

  cbt_clock_gate u_reserved_gate (
    .clk        (clk),
    .enable     (take | drop | event_pop | rst),
    .test_enable(scan_en),
    .gated_clk  (reserved_clk)
  );

  always_ff @(posedge reserved_clk) begin
    if (rst) begin
      reserved <= '0;
    end else begin
      reserved <= reserved_next;
    end
  end

  // HANDSHAKE
  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
      ready_prev <= 1'b0;
      port_held <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      ready_q <= ~skid_valid_next & (committed_next < 8'(EVENT_CAPACITY));
      ready_prev <= ready_q;
      port_held <= port_held_next;
      skid_valid <= skid_valid_next;
    end
  end

  assign sn_ready = ready_q;

  // FIELD PULL
  logic [7:0]  frame_byte [64];
  logic [11:0] meta;
  logic [3:0]  ihl;
  logic [15:0] udp_port;
  logic [7:0]  payload_byte [12];

  for (genvar n = 0; n < 64; n++) begin : g_byte
    assign frame_byte[n] = entry_frame[FRAME_BITS-1-8*n -: 8];
  end

  assign meta = entry_frame[11:0];
  assign ihl = frame_byte[18][3:0];

  // The UDP port sits at byte 20 + 4 * IHL and the roam payload at byte
  // 26 + 4 * IHL. Only the IHL values whose field ends by byte 63 are
  // pulled, and the classifier reports any other value as truncated.
  always_comb begin
    udp_port = '0;
    for (int value = 5; value <= 10; value++) begin
      udp_port |= {16{ihl == 4'(value)}} & {frame_byte[20 + 4 * value], frame_byte[21 + 4 * value]};
    end
  end

  always_comb begin
    for (int b = 0; b < 12; b++) begin
      payload_byte[b] = '0;
      for (int value = 5; value <= 6; value++) begin
        payload_byte[b] |= {8{ihl == 4'(value)}} & frame_byte[26 + 4 * value + b];
      end
    end
  end

  typedef struct packed {
    logic [1:0]  kind;
    logic [11:0] vlan;
    logic [31:0] ipv4;
    logic [47:0] mac;
    logic [9:0]  ap;
    logic [3:0]  ihl;
    logic [15:0] udp_port;
    logic        tpid_ok;
    logic        is_arp;
    logic        is_ipv4;
    logic        version_ok;
    logic        protocol_ok;
  } pulled_t;

  pulled_t     pulled;
  logic [47:0] client_mac;
  logic [31:0] client_ipv4;
  logic [9:0]  client_ap;

  always_comb begin
    case (meta[11:10])
      KIND_ARP: begin
        client_mac = {frame_byte[26], frame_byte[27], frame_byte[28], frame_byte[29], frame_byte[30], frame_byte[31]};
        client_ipv4 = {frame_byte[32], frame_byte[33], frame_byte[34], frame_byte[35]};
        client_ap = meta[9:0];
      end
      KIND_ROAM: begin
        client_mac = {payload_byte[2], payload_byte[3], payload_byte[4], payload_byte[5], payload_byte[6], payload_byte[7]};
        client_ipv4 = {payload_byte[8], payload_byte[9], payload_byte[10], payload_byte[11]};
        client_ap = {payload_byte[0][1:0], payload_byte[1]};
      end
      default: begin
        client_mac = {frame_byte[0], frame_byte[1], frame_byte[2], frame_byte[3], frame_byte[4], frame_byte[5]};
        client_ipv4 = {frame_byte[34], frame_byte[35], frame_byte[36], frame_byte[37]};
        client_ap = meta[9:0];
      end
    endcase
  end

  assign pulled.kind = meta[11:10];
  assign pulled.vlan = {frame_byte[14][3:0], frame_byte[15]};
  assign pulled.ipv4 = client_ipv4;
  assign pulled.mac = client_mac;
  assign pulled.ap = client_ap;
  assign pulled.ihl = ihl;
  assign pulled.udp_port = udp_port;
  assign pulled.tpid_ok = {frame_byte[12], frame_byte[13]} == TPID_VLAN;
  assign pulled.is_arp = {frame_byte[16], frame_byte[17]} == ETHERTYPE_ARP;
  assign pulled.is_ipv4 = {frame_byte[16], frame_byte[17]} == ETHERTYPE_IPV4;
  assign pulled.version_ok = frame_byte[18][7:4] == 4'd4;
  assign pulled.protocol_ok = frame_byte[27] == PROTOCOL_UDP;

  // STAGE 1 REGISTER
  localparam int PULLED_BITS = $bits(pulled_t);
  localparam int PULLED_GATES = (PULLED_BITS + 15) / 16;

  logic                   stage1_valid;
  logic [PULLED_BITS-1:0] stage1_bits;
  logic [PULLED_GATES-1:0] stage1_clk;
  pulled_t                stage1;

  for (genvar g = 0; g < PULLED_GATES; g++) begin : g_stage1
    localparam int LOW = g * 16;
    localparam int WIDTH = PULLED_BITS - LOW < 16 ? PULLED_BITS - LOW : 16;

    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (take | rst),
      .test_enable(scan_en),
      .gated_clk  (stage1_clk[g])
    );

    logic [WIDTH-1:0] slice_q;

    always_ff @(posedge stage1_clk[g]) begin
      slice_q <= pulled[LOW +: WIDTH];
    end

    assign stage1_bits[LOW +: WIDTH] = slice_q;
  end

  assign stage1 = stage1_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= take;
    end
  end

  // CLASSIFY AND READ THE MAP
  logic ipv4_ok;
  logic port_fits;
  logic payload_fits;
  logic is_malformed;
  logic is_truncated;

  assign ipv4_ok = stage1.is_ipv4 & stage1.version_ok & (stage1.ihl >= 4'd5) & stage1.protocol_ok;
  assign port_fits = stage1.ihl <= 4'd10;
  assign payload_fits = stage1.ihl <= 4'd6;

  // Fixed fields are checked first. A port that fits is checked before the
  // truncation of the fields behind it, so a wrong port is malformed.
  always_comb begin
    is_malformed = 1'b0;
    is_truncated = 1'b0;
    case (stage1.kind)
      KIND_DHCP: begin
        if (!ipv4_ok) begin
          is_malformed = 1'b1;
        end else if (!port_fits) begin
          is_truncated = 1'b1;
        end else if (stage1.udp_port != PORT_DHCP_CLIENT) begin
          is_malformed = 1'b1;
        end
      end
      KIND_ARP: begin
        is_malformed = ~stage1.is_arp;
      end
      KIND_ROAM: begin
        if (!ipv4_ok) begin
          is_malformed = 1'b1;
        end else if (!port_fits) begin
          is_truncated = 1'b1;
        end else if (stage1.udp_port != PORT_ROAM) begin
          is_malformed = 1'b1;
        end else if (!payload_fits) begin
          is_truncated = 1'b1;
        end
      end
      default: begin
        is_malformed = 1'b1;
      end
    endcase

    if (!stage1.tpid_ok) begin
      is_malformed = 1'b1;
      is_truncated = 1'b0;
    end
  end

  assign drop = stage1_valid & (is_malformed | is_truncated);
  assign map_lookup_valid = stage1_valid;
  assign map_lookup_vlan = stage1.vlan;

  // STAGE 2 REGISTER
  typedef struct packed {
    logic [43:0] key;
    logic [47:0] mac;
    logic [9:0]  ap;
  } classified_t;

  localparam int CLASSIFIED_BITS = $bits(classified_t);
  localparam int CLASSIFIED_GATES = (CLASSIFIED_BITS + 15) / 16;

  logic                        stage2_valid;
  logic                        stage2_load;
  classified_t                 classified;
  logic [CLASSIFIED_BITS-1:0]  stage2_bits;
  logic [CLASSIFIED_GATES-1:0] stage2_clk;
  classified_t                 stage2;

  assign stage2_load = stage1_valid & ~drop;
  assign classified.key = {stage1.vlan, stage1.ipv4};
  assign classified.mac = stage1.mac;
  assign classified.ap = stage1.ap;

  for (genvar g = 0; g < CLASSIFIED_GATES; g++) begin : g_stage2
    localparam int LOW = g * 16;
    localparam int WIDTH = CLASSIFIED_BITS - LOW < 16 ? CLASSIFIED_BITS - LOW : 16;

    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage2_load | rst),
      .test_enable(scan_en),
      .gated_clk  (stage2_clk[g])
    );

    logic [WIDTH-1:0] slice_q;

    always_ff @(posedge stage2_clk[g]) begin
      slice_q <= classified[LOW +: WIDTH];
    end

    assign stage2_bits[LOW +: WIDTH] = slice_q;
  end

  assign stage2 = stage2_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
      malformed <= 1'b0;
      truncated <= 1'b0;
    end else begin
      stage2_valid <= stage2_load;
      malformed <= stage1_valid & is_malformed;
      truncated <= stage1_valid & is_truncated;
    end
  end

  // STAGE 3 REGISTER
  // The map word read in stage 1 arrives now and its tag joins the event.
  typedef struct packed {
    logic [9:0]  ap;
    logic [15:0] tag;
    logic [47:0] mac;
    logic [43:0] key;
  } event_t;

  localparam int EVENT_BITS = $bits(event_t);
  localparam int EVENT_GATES = (EVENT_BITS + 15) / 16;

  event_t                 formed;
  logic [EVENT_BITS-1:0]  stage3_bits;
  logic [EVENT_GATES-1:0] stage3_clk;
  logic                   stage3_valid;
  event_t                 stage3;

  assign formed.ap = stage2.ap;
  assign formed.tag = map_tag;
  assign formed.mac = stage2.mac;
  assign formed.key = stage2.key;

  for (genvar g = 0; g < EVENT_GATES; g++) begin : g_stage3
    localparam int LOW = g * 16;
    localparam int WIDTH = EVENT_BITS - LOW < 16 ? EVENT_BITS - LOW : 16;

    cbt_clock_gate u_gate (
      .clk        (clk),
      .enable     (stage2_valid | rst),
      .test_enable(scan_en),
      .gated_clk  (stage3_clk[g])
    );

    logic [WIDTH-1:0] slice_q;

    always_ff @(posedge stage3_clk[g]) begin
      slice_q <= formed[LOW +: WIDTH];
    end

    assign stage3_bits[LOW +: WIDTH] = slice_q;
  end

  assign stage3 = stage3_bits;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  assign event_push = stage3_valid;
  assign event_key = stage3.key;
  assign event_mac = stage3.mac;
  assign event_tag = stage3.tag;
  assign event_ap = stage3.ap;

endmodule
