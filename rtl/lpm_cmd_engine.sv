module lpm_cmd_engine
  import lpm_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,

  input  logic                              cmd_req,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                       cmd_word,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [WORD_BITS-1:0]              cmd_data,
  input  logic [NODE_BITS-1:0]              cmd_parent,
  output logic                              cmd_ack,

  output logic                              busy,
  output logic                              ready,
  output logic                              enable,
  output logic                              rebuild,
  output logic [1:0]                        starve,
  output logic [1:0]                        slot_misuse,
  output logic [3:0]                        result_code,
  output logic [NODE_BITS-1:0]              result_base,
  output logic [DATA_BITS-1:0]              read_data,
  output logic [31:0]                       corrected_count,
  output logic [31:0]                       uncorrectable_count,
  output logic [8:0]                        error_source,

  input  logic [1:0]                        slot_misuse_seen,

  output logic                              acc_valid,
  output logic                              acc_write,
  output logic                              acc_lane,
  output logic [GLOBAL_STAGE_BITS-1:0]      acc_stage,
  output logic [NODE_BITS-1:0]              acc_addr,
  output logic [WORD_BITS-1:0]              acc_data,
  input  logic                              acc_ready,
  input  logic                              acc_done,
  input  logic [WORD_BITS-1:0]              acc_read_data,
  input  logic [1:0]                        starving,
  input  logic [4*STAGES_PER_PARTITION-1:0] corrected_events,
  input  logic [4*STAGES_PER_PARTITION-1:0] uncorrectable_events,

  output logic                              map_valid,
  output logic                              map_alloc,
  output logic                              map_set,
  output logic [GLOBAL_STAGE_BITS-1:0]      map_stage,
  output logic [3:0]                        map_size,
  output logic [NODE_BITS-1:0]              map_base,
  input  logic                              map_done,
  input  logic                              map_found,
  input  logic [NODE_BITS-1:0]              map_found_base,
  input  logic                              map_init
);

  localparam int EVENT_BITS = 4 * STAGES_PER_PARTITION;
  localparam int COUNT_BITS = $clog2(EVENT_BITS + 1);
  localparam int DRAIN_BITS = $clog2(DRAIN_CYCLES + 1);

  typedef enum logic [3:0] {
    ST_IDLE,
    ST_CHECK,
    ST_MAP_REQ,
    ST_MAP_WAIT,
    ST_DRAIN,
    ST_READ_REQ,
    ST_READ_WAIT,
    ST_READ_SYNDROME,
    ST_READ_CORRECT,
    ST_READ_CHECK,
    ST_WRITE_ENCODE,
    ST_WRITE_REQ,
    ST_WRITE_WAIT
  } state_t;

  typedef enum logic [3:0] {
    PH_ALLOC,
    PH_FREE,
    PH_WRITE,
    PH_READ,
    PH_MOVE_ALLOC,
    PH_COPY,
    PH_PARENT,
    PH_MOVE_FREE,
    PH_ABORT
  } phase_t;

  state_t                        state;
  phase_t                        phase;

  // command fields
  logic [3:0]                    opcode;
  logic [GLOBAL_STAGE_BITS-1:0]  stage;
  logic [3:0]                    size;
  logic                          lane;
  logic                          enable_value;
  logic [NODE_BITS-1:0]          address;
  logic [WORD_BITS-1:0]          data;
  logic [NODE_BITS-1:0]          parent;
  logic                          take;

  assign take = state == ST_IDLE && cmd_req && !cmd_ack && !map_init;

  always_ff @(posedge clk) begin
    if (take) begin
      opcode <= cmd_word[3:0];
      stage <= cmd_word[7:4];
      size <= cmd_word[11:8];
      lane <= cmd_word[12];
      enable_value <= cmd_word[13];
      address <= cmd_word[24:16];
      data <= cmd_data;
      parent <= cmd_parent;
    end
  end

  // four-phase handshake with the register domain
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_ack <= 1'b0;
    end else if (take) begin
      cmd_ack <= 1'b1;
    end else if (!cmd_req) begin
      cmd_ack <= 1'b0;
    end
  end

  assign busy = state != ST_IDLE || cmd_ack || map_init;
  assign ready = !map_init;

  // validity
  logic       node_stage_ok;
  logic       any_stage_ok;
  logic       size_ok;
  logic       aligned;
  logic       command_ok;
  logic [NODE_BITS-1:0] block_mask;

  assign node_stage_ok = stage >= GLOBAL_STAGE_BITS'(1) && stage <= GLOBAL_STAGE_BITS'(TRIE_STAGES - 1);
  assign any_stage_ok = stage <= GLOBAL_STAGE_BITS'(TRIE_STAGES - 1);
  assign size_ok = size >= 4'd1 && size <= 4'd8;
  assign block_mask = NODE_BITS'((10'd1 << size) - 10'd1);
  assign aligned = (address & block_mask) == '0;

  always_comb begin
    case (opcode)
      OP_ALLOC:                command_ok = node_stage_ok && size_ok;
      OP_FREE, OP_MOVE:        command_ok = node_stage_ok && size_ok && aligned;
      OP_WRITE, OP_WRITE_RAW:  command_ok = any_stage_ok;
      OP_READ:                 command_ok = any_stage_ok;
      OP_SET_ENABLE, OP_CLEAR: command_ok = 1'b1;
      default:                 command_ok = 1'b0;
    endcase
  end

  // block copy position
  logic [7:0] copy_index;
  logic [7:0] copy_last;
  logic [NODE_BITS-1:0] old_base;
  logic [NODE_BITS-1:0] new_base;
  logic [DRAIN_BITS-1:0] drain_count;

  assign copy_last = 8'((9'd1 << size) - 9'd1);
  assign old_base = address;

  // decode and encode
  logic [CHECK_BITS-2:0]  syndrome;
  logic                   parity;
  logic [CHECK_BITS-2:0]  held_syndrome;
  logic                   held_parity;
  logic [DATA_BITS-1:0]   held_data;
  logic [DATA_BITS-1:0]   fixed_data;
  logic                   fixed_corrected;
  logic                   fixed_uncorrectable;
  logic [DATA_BITS-1:0]   entry_data;
  logic                   entry_corrected;
  logic                   entry_uncorrectable;
  logic [DATA_BITS-1:0]   encode_data;
  logic [WORD_BITS-1:0]   encode_word;

  lpm_secded_dec u_decoder (
    .word          (acc_read_data),
    .syndrome      (syndrome),
    .parity        (parity),
    .held_data     (held_data),
    .held_syndrome (held_syndrome),
    .held_parity   (held_parity),
    .data          (fixed_data),
    .corrected     (fixed_corrected),
    .uncorrectable (fixed_uncorrectable)
  );

  always_comb begin
    case (phase)
      PH_COPY:   encode_data = entry_data;
      PH_PARENT: encode_data = {entry_data[DATA_BITS-1:NODE_BITS], new_base};
      default:   encode_data = data[DATA_BITS-1:0];
    endcase
  end

  lpm_secded_enc u_encoder (
    .data (encode_data),
    .word (encode_word)
  );

  always_ff @(posedge clk) begin
    if (state == ST_READ_SYNDROME) begin
      held_data <= acc_read_data[DATA_BITS-1:0];
      held_syndrome <= syndrome;
      held_parity <= parity;
    end
    if (state == ST_READ_CORRECT) begin
      entry_data <= fixed_data;
      entry_corrected <= fixed_corrected;
      entry_uncorrectable <= fixed_uncorrectable;
    end
    if (state == ST_WRITE_ENCODE) begin
      acc_data <= (opcode == OP_WRITE_RAW && phase == PH_WRITE) ? data : encode_word;
    end
  end

  // sequencer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= ST_IDLE;
      phase <= PH_ALLOC;
      enable <= 1'b0;
      rebuild <= 1'b1;
      result_code <= RES_OK;
      result_base <= '0;
      read_data <= '0;
      copy_index <= '0;
      drain_count <= '0;
    end else begin
      case (state)
        ST_IDLE: begin
          if (take) begin
            state <= ST_CHECK;
          end
        end

        ST_CHECK: begin
          state <= ST_IDLE;
          if (!command_ok) begin
            result_code <= RES_INVALID;
          end
          case (opcode)
            OP_ALLOC: begin
              if (command_ok) begin
                phase <= PH_ALLOC;
                state <= ST_MAP_REQ;
              end
            end
            OP_FREE: begin
              if (command_ok) begin
                phase <= PH_FREE;
                drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
                state <= ST_DRAIN;
              end
            end
            OP_WRITE, OP_WRITE_RAW: begin
              if (command_ok) begin
                phase <= PH_WRITE;
                state <= ST_WRITE_ENCODE;
              end
            end
            OP_READ: begin
              if (command_ok) begin
                phase <= PH_READ;
                state <= ST_READ_REQ;
              end
            end
            OP_MOVE: begin
              if (command_ok) begin
                phase <= PH_MOVE_ALLOC;
                state <= ST_MAP_REQ;
              end
            end
            OP_SET_ENABLE: begin
              enable <= enable_value;
              if (enable_value) begin
                rebuild <= 1'b0;
              end
              result_code <= RES_OK;
            end
            OP_CLEAR: begin
              result_code <= RES_OK;
            end
            default: begin
            end
          endcase
        end

        ST_MAP_REQ: begin
          state <= ST_MAP_WAIT;
        end

        ST_MAP_WAIT: begin
          if (map_done) begin
            case (phase)
              PH_ALLOC: begin
                state <= ST_IDLE;
                if (map_found) begin
                  result_base <= map_found_base;
                  result_code <= RES_OK;
                end else begin
                  result_code <= RES_NO_SPACE;
                end
              end
              PH_MOVE_ALLOC: begin
                if (map_found) begin
                  phase <= PH_COPY;
                  copy_index <= '0;
                  state <= ST_READ_REQ;
                end else begin
                  state <= ST_IDLE;
                  result_code <= RES_NO_SPACE;
                end
              end
              PH_MOVE_FREE: begin
                state <= ST_IDLE;
                result_base <= new_base;
                result_code <= RES_OK;
              end
              PH_ABORT: begin
                state <= ST_IDLE;
                result_code <= RES_UNCORRECTABLE;
              end
              default: begin
                state <= ST_IDLE;
                result_code <= RES_OK;
              end
            endcase
          end
        end

        ST_DRAIN: begin
          drain_count <= drain_count - 1'b1;
          if (drain_count == '0) begin
            state <= ST_MAP_REQ;
          end
        end

        ST_READ_REQ: begin
          if (acc_ready) begin
            state <= ST_READ_WAIT;
          end
        end

        ST_READ_WAIT: begin
          if (acc_done) begin
            state <= ST_READ_SYNDROME;
          end
        end

        ST_READ_SYNDROME: begin
          state <= ST_READ_CORRECT;
        end

        ST_READ_CORRECT: begin
          state <= ST_READ_CHECK;
        end

        ST_READ_CHECK: begin
          if (phase == PH_READ) begin
            state <= ST_IDLE;
            read_data <= entry_data;
            if (entry_uncorrectable) begin
              result_code <= RES_UNCORRECTABLE;
            end else if (entry_corrected) begin
              result_code <= RES_CORRECTED;
            end else begin
              result_code <= RES_OK;
            end
          end else if (entry_uncorrectable) begin
            phase <= PH_ABORT;
            state <= ST_MAP_REQ;
          end else begin
            state <= ST_WRITE_ENCODE;
          end
        end

        ST_WRITE_ENCODE: begin
          state <= ST_WRITE_REQ;
        end

        ST_WRITE_REQ: begin
          if (acc_ready) begin
            state <= ST_WRITE_WAIT;
          end
        end

        ST_WRITE_WAIT: begin
          if (acc_done) begin
            case (phase)
              PH_COPY: begin
                state <= ST_READ_REQ;
                copy_index <= copy_index + 1'b1;
                if (copy_index == copy_last) begin
                  phase <= PH_PARENT;
                end
              end
              PH_PARENT: begin
                phase <= PH_MOVE_FREE;
                drain_count <= DRAIN_BITS'(DRAIN_CYCLES);
                state <= ST_DRAIN;
              end
              default: begin
                state <= ST_IDLE;
                result_code <= RES_OK;
              end
            endcase
          end
        end

        default: begin
          state <= ST_IDLE;
        end
      endcase
    end
  end

  // map request
  always_ff @(posedge clk) begin
    if (state == ST_CHECK) begin
      map_alloc <= opcode != OP_FREE;
      map_set <= 1'b1;
      map_stage <= stage;
      map_size <= size;
      map_base <= address;
    end else if (state == ST_MAP_WAIT && map_done && phase == PH_MOVE_ALLOC) begin
      map_base <= map_found_base;
    end else if (state == ST_DRAIN) begin
      map_alloc <= 1'b0;
      map_set <= 1'b0;
      map_base <= old_base;
    end else if (state == ST_READ_CHECK && entry_uncorrectable) begin
      map_alloc <= 1'b0;
      map_set <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (state == ST_MAP_WAIT && map_done && phase == PH_MOVE_ALLOC) begin
      new_base <= map_found_base;
    end
  end
  assign map_valid = state == ST_MAP_REQ;

  // maintenance access
  always_ff @(posedge clk) begin
    case (state)
      ST_CHECK: begin
        acc_write <= opcode != OP_READ;
        acc_lane <= opcode == OP_READ && lane;
        acc_stage <= stage;
        acc_addr <= address;
      end
      ST_MAP_WAIT: begin
        acc_write <= 1'b0;
        acc_lane <= 1'b0;
        acc_addr <= old_base;
      end
      ST_READ_CHECK: begin
        acc_write <= 1'b1;
        if (phase == PH_COPY) begin
          acc_addr <= new_base | NODE_BITS'(copy_index);
        end
      end
      ST_WRITE_WAIT: begin
        acc_write <= 1'b0;
        acc_lane <= 1'b0;
        if (phase == PH_COPY && copy_index == copy_last) begin
          acc_stage <= stage - 1'b1;
          acc_addr <= parent;
        end else begin
          acc_addr <= old_base | NODE_BITS'(copy_index + 1'b1);
        end
      end
      default: begin
      end
    endcase
  end

  assign acc_valid = state == ST_READ_REQ || state == ST_WRITE_REQ;

  // sticky status
  logic clear;

  assign clear = state == ST_CHECK && opcode == OP_CLEAR;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      starve <= '0;
      slot_misuse <= '0;
    end else if (clear) begin
      starve <= starving;
      slot_misuse <= slot_misuse_seen;
    end else begin
      starve <= starve | starving;
      slot_misuse <= slot_misuse | slot_misuse_seen;
    end
  end

  // event counters
  logic [COUNT_BITS-1:0] corrected_sum;
  logic [COUNT_BITS-1:0] uncorrectable_sum;
  logic [COUNT_BITS-1:0] corrected_add;
  logic [COUNT_BITS-1:0] uncorrectable_add;

  always_comb begin
    corrected_sum = '0;
    uncorrectable_sum = '0;
    for (int i = 0; i < EVENT_BITS; i++) begin
      corrected_sum = corrected_sum + COUNT_BITS'(corrected_events[i]);
      uncorrectable_sum = uncorrectable_sum + COUNT_BITS'(uncorrectable_events[i]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected_add <= '0;
      uncorrectable_add <= '0;
      corrected_count <= '0;
      uncorrectable_count <= '0;
    end else begin
      corrected_add <= corrected_sum;
      uncorrectable_add <= uncorrectable_sum;
      if (clear) begin
        corrected_count <= '0;
        uncorrectable_count <= '0;
      end else begin
        corrected_count <= corrected_count + 32'(corrected_add);
        uncorrectable_count <= uncorrectable_count + 32'(uncorrectable_add);
      end
    end
  end

  // first event by lowest lane, then lowest stage
  logic                         event_any;
  logic                         event_several;
  logic                         lane0_event;
  logic [TRIE_STAGES-1:0]       lane_events;
  logic                         first_lane;
  logic [GLOBAL_STAGE_BITS-1:0] first_stage;

  always_comb begin
    event_any = 1'b0;
    event_several = 1'b0;
    for (int i = 0; i < EVENT_BITS; i++) begin
      event_several = event_several || (event_any && uncorrectable_events[i]);
      event_any = event_any || uncorrectable_events[i];
    end
  end

  assign lane0_event = |uncorrectable_events[TRIE_STAGES-1:0];
  assign first_lane = event_any && !lane0_event;
  assign lane_events = lane0_event ? uncorrectable_events[TRIE_STAGES-1:0] : uncorrectable_events[EVENT_BITS-1:TRIE_STAGES];

  always_comb begin
    first_stage = '0;
    for (int k = TRIE_STAGES - 1; k >= 0; k--) begin
      if (lane_events[k]) begin
        first_stage = GLOBAL_STAGE_BITS'(k);
      end
    end
  end

  // error source
  logic                         error_valid;
  logic                         error_lane;
  logic [GLOBAL_STAGE_BITS-1:0] error_stage;
  logic                         error_more;

  // A clear loads the events of its own edge as an empty register would, so
  // that the register and the counter hold the same events after it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_valid <= 1'b0;
      error_lane <= 1'b0;
      error_stage <= '0;
      error_more <= 1'b0;
    end else if (clear || !error_valid) begin
      error_valid <= event_any;
      error_lane <= first_lane;
      error_stage <= first_stage;
      error_more <= event_several;
    end else begin
      error_more <= error_more || event_any;
    end
  end

  assign error_source = {error_more, error_stage, 2'b00, error_lane, error_valid};

endmodule
