module axim_lpm
  import lpm_pkg::*;
(
  input  logic                    clk,
  input  logic                    reg_clk,
  input  logic                    rst_n,
  input  logic                    reg_rst_n,

  input  logic                    key0_valid,
  input  logic [HANDLE_BITS-1:0]  key0_handle,
  input  logic                    key0_family,
  input  logic [7:0]              key0_vrf,
  input  logic [KEY_BITS-1:0]     key0_addr,
  input  logic                    key0_slot,

  input  logic                    key1_valid,
  input  logic [HANDLE_BITS-1:0]  key1_handle,
  input  logic                    key1_family,
  input  logic [7:0]              key1_vrf,
  input  logic [KEY_BITS-1:0]     key1_addr,
  input  logic                    key1_slot,

  output logic                    res0_valid,
  output logic [HANDLE_BITS-1:0]  res0_handle,
  output logic                    res0_hit,
  output logic [NEXTHOP_BITS-1:0] res0_nexthop,
  output logic [LENGTH_BITS-1:0]  res0_length,

  output logic                    res1_valid,
  output logic [HANDLE_BITS-1:0]  res1_handle,
  output logic                    res1_hit,
  output logic [NEXTHOP_BITS-1:0] res1_nexthop,
  output logic [LENGTH_BITS-1:0]  res1_length,

  input  logic                    s_axil_awvalid,
  output logic                    s_axil_awready,
  input  logic [11:0]             s_axil_awaddr,
  input  logic                    s_axil_wvalid,
  output logic                    s_axil_wready,
  input  logic [31:0]             s_axil_wdata,
  input  logic [3:0]              s_axil_wstrb,
  output logic                    s_axil_bvalid,
  input  logic                    s_axil_bready,
  output logic [1:0]              s_axil_bresp,
  input  logic                    s_axil_arvalid,
  output logic                    s_axil_arready,
  input  logic [11:0]             s_axil_araddr,
  output logic                    s_axil_rvalid,
  input  logic                    s_axil_rready,
  output logic [31:0]             s_axil_rdata,
  output logic [1:0]              s_axil_rresp,

  input  logic                    scan_en,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  localparam int S = STAGES_PER_PARTITION;
  localparam int PARTITION_SCAN = 4 * PARTITION_CHAINS;

  // lane state along each lane
  logic                      lane0_in_valid;
  logic                      lane0_in_slot;
  logic                      lane0_in_root;
  logic                      lane0_in_active;
  logic [HANDLE_BITS-1:0]    lane0_in_handle;
  logic [KEY_BITS-1:0]       lane0_in_key;
  logic [NODE_BITS-1:0]      lane0_in_node;
  logic [LANE_PLAN_BITS-1:0] lane0_in_plan;
  logic                      lane0_in_match;
  logic [NEXTHOP_BITS-1:0]   lane0_in_nexthop;
  logic [LENGTH_BITS-1:0]    lane0_in_length;

  logic                      lane0_west_valid;
  logic                      lane0_west_slot;
  logic                      lane0_west_root;
  logic                      lane0_west_active;
  logic [HANDLE_BITS-1:0]    lane0_west_handle;
  logic [KEY_BITS-1:0]       lane0_west_key;
  logic [NODE_BITS-1:0]      lane0_west_node;
  logic [LANE_PLAN_BITS-1:0] lane0_west_plan;
  logic                      lane0_west_match;
  logic [NEXTHOP_BITS-1:0]   lane0_west_nexthop;
  logic [LENGTH_BITS-1:0]    lane0_west_length;

  logic                      lane0_east_valid;
  logic [HANDLE_BITS-1:0]    lane0_east_handle;
  logic                      lane0_east_match;
  logic [NEXTHOP_BITS-1:0]   lane0_east_nexthop;
  logic [LENGTH_BITS-1:0]    lane0_east_length;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      lane0_east_slot;
  logic                      lane0_east_root;
  logic                      lane0_east_active;
  logic [KEY_BITS-1:0]       lane0_east_key;
  logic [NODE_BITS-1:0]      lane0_east_node;
  logic [LANE_PLAN_BITS-1:0] lane0_east_plan;
  /* verilator lint_on UNUSEDSIGNAL */

  logic                      lane1_in_valid;
  logic                      lane1_in_slot;
  logic                      lane1_in_root;
  logic                      lane1_in_active;
  logic [HANDLE_BITS-1:0]    lane1_in_handle;
  logic [KEY_BITS-1:0]       lane1_in_key;
  logic [NODE_BITS-1:0]      lane1_in_node;
  logic [LANE_PLAN_BITS-1:0] lane1_in_plan;
  logic                      lane1_in_match;
  logic [NEXTHOP_BITS-1:0]   lane1_in_nexthop;
  logic [LENGTH_BITS-1:0]    lane1_in_length;

  logic                      lane1_west_valid;
  logic                      lane1_west_slot;
  logic                      lane1_west_root;
  logic                      lane1_west_active;
  logic [HANDLE_BITS-1:0]    lane1_west_handle;
  logic [KEY_BITS-1:0]       lane1_west_key;
  logic [NODE_BITS-1:0]      lane1_west_node;
  logic [LANE_PLAN_BITS-1:0] lane1_west_plan;
  logic                      lane1_west_match;
  logic [NEXTHOP_BITS-1:0]   lane1_west_nexthop;
  logic [LENGTH_BITS-1:0]    lane1_west_length;

  logic                      lane1_east_valid;
  logic [HANDLE_BITS-1:0]    lane1_east_handle;
  logic                      lane1_east_match;
  logic [NEXTHOP_BITS-1:0]   lane1_east_nexthop;
  logic [LENGTH_BITS-1:0]    lane1_east_length;
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      lane1_east_slot;
  logic                      lane1_east_root;
  logic                      lane1_east_active;
  logic [KEY_BITS-1:0]       lane1_east_key;
  logic [NODE_BITS-1:0]      lane1_east_node;
  logic [LANE_PLAN_BITS-1:0] lane1_east_plan;
  /* verilator lint_on UNUSEDSIGNAL */

  // maintenance bus
  logic [3:0]                 mnt_req_valid;
  logic                       mnt_req_write;
  logic [STAGE_BITS-1:0]      mnt_req_stage;
  logic [NODE_BITS-1:0]       mnt_req_addr;
  logic [WORD_BITS-1:0]       mnt_req_data;
  logic [4*S-1:0]             mnt_rsp_done;
  logic [3:0]                 mnt_rsp_rd_valid;
  logic [4*WORD_BITS-1:0]     mnt_rsp_rd_data;
  logic [4*S-1:0]             mnt_rsp_corrected;
  logic [4*S-1:0]             mnt_rsp_uncorrectable;

  // engine to master and free map
  logic                       acc_valid;
  logic                       acc_write;
  logic                       acc_lane;
  logic [GLOBAL_STAGE_BITS-1:0] acc_stage;
  logic [NODE_BITS-1:0]       acc_addr;
  logic [WORD_BITS-1:0]       acc_data;
  logic                       acc_ready;
  logic                       acc_done;
  logic [WORD_BITS-1:0]       acc_read_data;
  logic [1:0]                 slot_seen;
  logic [1:0]                 slot_misuse_seen;
  logic [1:0]                 starving;
  logic [4*S-1:0]             corrected_events;
  logic [4*S-1:0]             uncorrectable_events;

  logic                       map_valid;
  logic                       map_alloc;
  logic                       map_set;
  logic [GLOBAL_STAGE_BITS-1:0] map_stage;
  logic [3:0]                 map_size;
  logic [NODE_BITS-1:0]       map_base;
  logic                       map_done;
  logic                       map_found;
  logic [NODE_BITS-1:0]       map_found_base;
  logic                       map_init;

  // command crossing and status levels
  logic                       cmd_req;
  logic [31:0]                cmd_word;
  logic [WORD_BITS-1:0]       cmd_data;
  logic [NODE_BITS-1:0]       cmd_parent;
  logic                       cmd_ack;
  logic                       core_busy;
  logic                       core_ready;
  logic                       core_enable;
  logic                       core_rebuild;
  logic [1:0]                 core_starve;
  logic [1:0]                 core_slot_misuse;
  logic [3:0]                 core_result_code;
  logic [NODE_BITS-1:0]       core_result_base;
  logic [DATA_BITS-1:0]       core_read_data;
  logic [31:0]                core_corrected_count;
  logic [31:0]                core_uncorrectable_count;
  logic [8:0]                 core_error_source;

  // the top's own chains are stitched after synthesis
  /* verilator lint_off UNUSEDSIGNAL */
  logic [SCAN_CHAINS-PARTITION_SCAN-1:0] scan_unused;
  /* verilator lint_on UNUSEDSIGNAL */

  assign scan_unused = scan_in[SCAN_CHAINS-1:PARTITION_SCAN];
  assign scan_out[SCAN_CHAINS-1:PARTITION_SCAN] = '0;

  // core reset registers
  // rst_n is registered at the west edge and again beside each user, so that
  // no path from the port crosses the spine. The lane pipeline leaves reset two
  // cycles after the port. Each copy serves one place, so none may be merged.
  logic       core_reset_n;
  logic       ingress_reset_n;
  logic       formatter_reset_n;
  logic [3:0] partition_reset_n;

  always_ff @(posedge clk) begin
    core_reset_n <= rst_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    ingress_reset_n <= core_reset_n;
  end

  (* keep *)
  always_ff @(posedge clk) begin
    formatter_reset_n <= core_reset_n;
  end

  for (genvar index = 0; index < 4; index++) begin : g_partition_reset
    (* keep *)
    always_ff @(posedge clk) begin
      partition_reset_n[index] <= core_reset_n;
    end
  end

  // The command gate takes the core reset from the west edge register that
  // resets the engine, so it closes in the cycle in which the engine enters
  // reset. The raw port was the top's worst setup path, through the gate.
  logic register_core_ready;

  assign register_core_ready = core_ready && core_reset_n;

  // ingress
  lpm_ingress u_ingress0 (
    .clk          (clk),
    .rst_n        (ingress_reset_n),
    .scan_en      (scan_en),
    .enable       (core_enable),
    .key_valid    (key0_valid),
    .key_handle   (key0_handle),
    .key_family   (key0_family),
    .key_vrf      (key0_vrf),
    .key_addr     (key0_addr),
    .key_slot     (key0_slot),
    .lane_valid   (lane0_in_valid),
    .lane_slot    (lane0_in_slot),
    .lane_root    (lane0_in_root),
    .lane_active  (lane0_in_active),
    .lane_handle  (lane0_in_handle),
    .lane_key     (lane0_in_key),
    .lane_node    (lane0_in_node),
    .lane_plan    (lane0_in_plan),
    .lane_match   (lane0_in_match),
    .lane_nexthop (lane0_in_nexthop),
    .lane_length  (lane0_in_length),
    .slot_misuse  (slot_misuse_seen[0]),
    .slot_seen    (slot_seen[0])
  );

  lpm_ingress u_ingress1 (
    .clk          (clk),
    .rst_n        (ingress_reset_n),
    .scan_en      (scan_en),
    .enable       (core_enable),
    .key_valid    (key1_valid),
    .key_handle   (key1_handle),
    .key_family   (key1_family),
    .key_vrf      (key1_vrf),
    .key_addr     (key1_addr),
    .key_slot     (key1_slot),
    .lane_valid   (lane1_in_valid),
    .lane_slot    (lane1_in_slot),
    .lane_root    (lane1_in_root),
    .lane_active  (lane1_in_active),
    .lane_handle  (lane1_in_handle),
    .lane_key     (lane1_in_key),
    .lane_node    (lane1_in_node),
    .lane_plan    (lane1_in_plan),
    .lane_match   (lane1_in_match),
    .lane_nexthop (lane1_in_nexthop),
    .lane_length  (lane1_in_length),
    .slot_misuse  (slot_misuse_seen[1]),
    .slot_seen    (slot_seen[1])
  );

  // partitions, lane 0 in the north row and lane 1 in the south row
  lpm_partition u_lane0_west (
    .clk                  (clk),
    .rst_n                (partition_reset_n[0]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[3:0]),
    .scan_out             (scan_out[3:0]),
    .lane_in_valid        (lane0_in_valid),
    .lane_in_slot         (lane0_in_slot),
    .lane_in_root         (lane0_in_root),
    .lane_in_active       (lane0_in_active),
    .lane_in_handle       (lane0_in_handle),
    .lane_in_key          (lane0_in_key),
    .lane_in_node         (lane0_in_node),
    .lane_in_plan         (lane0_in_plan),
    .lane_in_match        (lane0_in_match),
    .lane_in_nexthop      (lane0_in_nexthop),
    .lane_in_length       (lane0_in_length),
    .lane_out_valid       (lane0_west_valid),
    .lane_out_slot        (lane0_west_slot),
    .lane_out_root        (lane0_west_root),
    .lane_out_active      (lane0_west_active),
    .lane_out_handle      (lane0_west_handle),
    .lane_out_key         (lane0_west_key),
    .lane_out_node        (lane0_west_node),
    .lane_out_plan        (lane0_west_plan),
    .lane_out_match       (lane0_west_match),
    .lane_out_nexthop     (lane0_west_nexthop),
    .lane_out_length      (lane0_west_length),
    .mnt_req_valid        (mnt_req_valid[0]),
    .mnt_req_write        (mnt_req_write),
    .mnt_req_stage        (mnt_req_stage),
    .mnt_req_addr         (mnt_req_addr),
    .mnt_req_data         (mnt_req_data),
    .mnt_rsp_done         (mnt_rsp_done[0*S +: S]),
    .mnt_rsp_rd_valid     (mnt_rsp_rd_valid[0]),
    .mnt_rsp_rd_data      (mnt_rsp_rd_data[0*WORD_BITS +: WORD_BITS]),
    .mnt_rsp_corrected    (mnt_rsp_corrected[0*S +: S]),
    .mnt_rsp_uncorrectable(mnt_rsp_uncorrectable[0*S +: S])
  );

  lpm_partition u_lane0_east (
    .clk                  (clk),
    .rst_n                (partition_reset_n[1]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (scan_out[7:4]),
    .lane_in_valid        (lane0_west_valid),
    .lane_in_slot         (lane0_west_slot),
    .lane_in_root         (lane0_west_root),
    .lane_in_active       (lane0_west_active),
    .lane_in_handle       (lane0_west_handle),
    .lane_in_key          (lane0_west_key),
    .lane_in_node         (lane0_west_node),
    .lane_in_plan         (lane0_west_plan),
    .lane_in_match        (lane0_west_match),
    .lane_in_nexthop      (lane0_west_nexthop),
    .lane_in_length       (lane0_west_length),
    .lane_out_valid       (lane0_east_valid),
    .lane_out_slot        (lane0_east_slot),
    .lane_out_root        (lane0_east_root),
    .lane_out_active      (lane0_east_active),
    .lane_out_handle      (lane0_east_handle),
    .lane_out_key         (lane0_east_key),
    .lane_out_node        (lane0_east_node),
    .lane_out_plan        (lane0_east_plan),
    .lane_out_match       (lane0_east_match),
    .lane_out_nexthop     (lane0_east_nexthop),
    .lane_out_length      (lane0_east_length),
    .mnt_req_valid        (mnt_req_valid[1]),
    .mnt_req_write        (mnt_req_write),
    .mnt_req_stage        (mnt_req_stage),
    .mnt_req_addr         (mnt_req_addr),
    .mnt_req_data         (mnt_req_data),
    .mnt_rsp_done         (mnt_rsp_done[1*S +: S]),
    .mnt_rsp_rd_valid     (mnt_rsp_rd_valid[1]),
    .mnt_rsp_rd_data      (mnt_rsp_rd_data[1*WORD_BITS +: WORD_BITS]),
    .mnt_rsp_corrected    (mnt_rsp_corrected[1*S +: S]),
    .mnt_rsp_uncorrectable(mnt_rsp_uncorrectable[1*S +: S])
  );

  lpm_partition u_lane1_west (
    .clk                  (clk),
    .rst_n                (partition_reset_n[2]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[11:8]),
    .scan_out             (scan_out[11:8]),
    .lane_in_valid        (lane1_in_valid),
    .lane_in_slot         (lane1_in_slot),
    .lane_in_root         (lane1_in_root),
    .lane_in_active       (lane1_in_active),
    .lane_in_handle       (lane1_in_handle),
    .lane_in_key          (lane1_in_key),
    .lane_in_node         (lane1_in_node),
    .lane_in_plan         (lane1_in_plan),
    .lane_in_match        (lane1_in_match),
    .lane_in_nexthop      (lane1_in_nexthop),
    .lane_in_length       (lane1_in_length),
    .lane_out_valid       (lane1_west_valid),
    .lane_out_slot        (lane1_west_slot),
    .lane_out_root        (lane1_west_root),
    .lane_out_active      (lane1_west_active),
    .lane_out_handle      (lane1_west_handle),
    .lane_out_key         (lane1_west_key),
    .lane_out_node        (lane1_west_node),
    .lane_out_plan        (lane1_west_plan),
    .lane_out_match       (lane1_west_match),
    .lane_out_nexthop     (lane1_west_nexthop),
    .lane_out_length      (lane1_west_length),
    .mnt_req_valid        (mnt_req_valid[2]),
    .mnt_req_write        (mnt_req_write),
    .mnt_req_stage        (mnt_req_stage),
    .mnt_req_addr         (mnt_req_addr),
    .mnt_req_data         (mnt_req_data),
    .mnt_rsp_done         (mnt_rsp_done[2*S +: S]),
    .mnt_rsp_rd_valid     (mnt_rsp_rd_valid[2]),
    .mnt_rsp_rd_data      (mnt_rsp_rd_data[2*WORD_BITS +: WORD_BITS]),
    .mnt_rsp_corrected    (mnt_rsp_corrected[2*S +: S]),
    .mnt_rsp_uncorrectable(mnt_rsp_uncorrectable[2*S +: S])
  );

  lpm_partition u_lane1_east (
    .clk                  (clk),
    .rst_n                (partition_reset_n[3]),
    .scan_en              (scan_en),
    .scan_in              (scan_in[15:12]),
    .scan_out             (scan_out[15:12]),
    .lane_in_valid        (lane1_west_valid),
    .lane_in_slot         (lane1_west_slot),
    .lane_in_root         (lane1_west_root),
    .lane_in_active       (lane1_west_active),
    .lane_in_handle       (lane1_west_handle),
    .lane_in_key          (lane1_west_key),
    .lane_in_node         (lane1_west_node),
    .lane_in_plan         (lane1_west_plan),
    .lane_in_match        (lane1_west_match),
    .lane_in_nexthop      (lane1_west_nexthop),
    .lane_in_length       (lane1_west_length),
    .lane_out_valid       (lane1_east_valid),
    .lane_out_slot        (lane1_east_slot),
    .lane_out_root        (lane1_east_root),
    .lane_out_active      (lane1_east_active),
    .lane_out_handle      (lane1_east_handle),
    .lane_out_key         (lane1_east_key),
    .lane_out_node        (lane1_east_node),
    .lane_out_plan        (lane1_east_plan),
    .lane_out_match       (lane1_east_match),
    .lane_out_nexthop     (lane1_east_nexthop),
    .lane_out_length      (lane1_east_length),
    .mnt_req_valid        (mnt_req_valid[3]),
    .mnt_req_write        (mnt_req_write),
    .mnt_req_stage        (mnt_req_stage),
    .mnt_req_addr         (mnt_req_addr),
    .mnt_req_data         (mnt_req_data),
    .mnt_rsp_done         (mnt_rsp_done[3*S +: S]),
    .mnt_rsp_rd_valid     (mnt_rsp_rd_valid[3]),
    .mnt_rsp_rd_data      (mnt_rsp_rd_data[3*WORD_BITS +: WORD_BITS]),
    .mnt_rsp_corrected    (mnt_rsp_corrected[3*S +: S]),
    .mnt_rsp_uncorrectable(mnt_rsp_uncorrectable[3*S +: S])
  );

  // result formatters
  lpm_formatter u_formatter0 (
    .clk          (clk),
    .rst_n        (formatter_reset_n),
    .lane_valid   (lane0_east_valid),
    .lane_handle  (lane0_east_handle),
    .lane_match   (lane0_east_match),
    .lane_nexthop (lane0_east_nexthop),
    .lane_length  (lane0_east_length),
    .res_valid    (res0_valid),
    .res_handle   (res0_handle),
    .res_hit      (res0_hit),
    .res_nexthop  (res0_nexthop),
    .res_length   (res0_length)
  );

  lpm_formatter u_formatter1 (
    .clk          (clk),
    .rst_n        (formatter_reset_n),
    .lane_valid   (lane1_east_valid),
    .lane_handle  (lane1_east_handle),
    .lane_match   (lane1_east_match),
    .lane_nexthop (lane1_east_nexthop),
    .lane_length  (lane1_east_length),
    .res_valid    (res1_valid),
    .res_handle   (res1_handle),
    .res_hit      (res1_hit),
    .res_nexthop  (res1_nexthop),
    .res_length   (res1_length)
  );

  // maintenance master
  lpm_mnt_master u_mnt_master (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .acc_valid            (acc_valid),
    .acc_write            (acc_write),
    .acc_lane             (acc_lane),
    .acc_stage            (acc_stage),
    .acc_addr             (acc_addr),
    .acc_data             (acc_data),
    .acc_ready            (acc_ready),
    .acc_done             (acc_done),
    .acc_read_data        (acc_read_data),
    .slot_seen            (slot_seen),
    .starving             (starving),
    .req_valid            (mnt_req_valid),
    .req_write            (mnt_req_write),
    .req_stage            (mnt_req_stage),
    .req_addr             (mnt_req_addr),
    .req_data             (mnt_req_data),
    .rsp_done             (mnt_rsp_done),
    .rsp_rd_valid         (mnt_rsp_rd_valid),
    .rsp_rd_data          (mnt_rsp_rd_data),
    .rsp_corrected        (mnt_rsp_corrected),
    .rsp_uncorrectable    (mnt_rsp_uncorrectable),
    .corrected_events     (corrected_events),
    .uncorrectable_events (uncorrectable_events)
  );

  // node allocator
  lpm_free_map u_allocator (
    .clk           (clk),
    .rst_n         (core_reset_n),
    .op_valid      (map_valid),
    .op_alloc      (map_alloc),
    .op_set        (map_set),
    .op_stage      (map_stage),
    .op_size       (map_size),
    .op_base       (map_base),
    .op_done       (map_done),
    .op_found      (map_found),
    .op_found_base (map_found_base),
    .init          (map_init)
  );

  // command engine
  lpm_cmd_engine u_cmd_engine (
    .clk                  (clk),
    .rst_n                (core_reset_n),
    .cmd_req              (cmd_req),
    .cmd_word             (cmd_word),
    .cmd_data             (cmd_data),
    .cmd_parent           (cmd_parent),
    .cmd_ack              (cmd_ack),
    .busy                 (core_busy),
    .ready                (core_ready),
    .enable               (core_enable),
    .rebuild              (core_rebuild),
    .starve               (core_starve),
    .slot_misuse          (core_slot_misuse),
    .result_code          (core_result_code),
    .result_base          (core_result_base),
    .read_data            (core_read_data),
    .corrected_count      (core_corrected_count),
    .uncorrectable_count  (core_uncorrectable_count),
    .error_source         (core_error_source),
    .slot_misuse_seen     (slot_misuse_seen),
    .acc_valid            (acc_valid),
    .acc_write            (acc_write),
    .acc_lane             (acc_lane),
    .acc_stage            (acc_stage),
    .acc_addr             (acc_addr),
    .acc_data             (acc_data),
    .acc_ready            (acc_ready),
    .acc_done             (acc_done),
    .acc_read_data        (acc_read_data),
    .starving             (starving),
    .corrected_events     (corrected_events),
    .uncorrectable_events (uncorrectable_events),
    .map_valid            (map_valid),
    .map_alloc            (map_alloc),
    .map_set              (map_set),
    .map_stage            (map_stage),
    .map_size             (map_size),
    .map_base             (map_base),
    .map_done             (map_done),
    .map_found            (map_found),
    .map_found_base       (map_found_base),
    .map_init             (map_init)
  );

  // register file on reg_clk
  lpm_axil_regs u_axil_regs (
    .reg_clk                  (reg_clk),
    .reg_rst_n                (reg_rst_n),
    .s_axil_awvalid           (s_axil_awvalid),
    .s_axil_awready           (s_axil_awready),
    .s_axil_awaddr            (s_axil_awaddr),
    .s_axil_wvalid            (s_axil_wvalid),
    .s_axil_wready            (s_axil_wready),
    .s_axil_wdata             (s_axil_wdata),
    .s_axil_wstrb             (s_axil_wstrb),
    .s_axil_bvalid            (s_axil_bvalid),
    .s_axil_bready            (s_axil_bready),
    .s_axil_bresp             (s_axil_bresp),
    .s_axil_arvalid           (s_axil_arvalid),
    .s_axil_arready           (s_axil_arready),
    .s_axil_araddr            (s_axil_araddr),
    .s_axil_rvalid            (s_axil_rvalid),
    .s_axil_rready            (s_axil_rready),
    .s_axil_rdata             (s_axil_rdata),
    .s_axil_rresp             (s_axil_rresp),
    .cmd_req                  (cmd_req),
    .cmd_word                 (cmd_word),
    .cmd_data                 (cmd_data),
    .cmd_parent               (cmd_parent),
    .cmd_ack                  (cmd_ack),
    .core_busy                (core_busy),
    .core_ready               (register_core_ready),
    .core_enable              (core_enable),
    .core_rebuild             (core_rebuild),
    .core_starve              (core_starve),
    .core_slot_misuse         (core_slot_misuse),
    .core_result_code         (core_result_code),
    .core_result_base         (core_result_base),
    .core_read_data           (core_read_data),
    .core_corrected_count     (core_corrected_count),
    .core_uncorrectable_count (core_uncorrectable_count),
    .core_error_source        (core_error_source)
  );

endmodule
