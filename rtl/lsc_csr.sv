// AXI4-Lite register block on lite_clk.
module lsc_csr
  import lsc_pkg::*;
(
  input  logic              lite_clk,
  input  logic              rst,
  input  logic              block,           // first stage of lite reset

  // AXI4-LITE
  input  logic              s_axil_awvalid,
  output logic              s_axil_awready,
  input  logic [15:0]       s_axil_awaddr,
  input  logic              s_axil_wvalid,
  output logic              s_axil_wready,
  input  logic [31:0]       s_axil_wdata,
  input  logic [3:0]        s_axil_wstrb,
  output logic              s_axil_bvalid,
  input  logic              s_axil_bready,
  output logic [1:0]        s_axil_bresp,
  input  logic              s_axil_arvalid,
  output logic              s_axil_arready,
  input  logic [15:0]       s_axil_araddr,
  output logic              s_axil_rvalid,
  input  logic              s_axil_rready,
  output logic [31:0]       s_axil_rdata,
  output logic [1:0]        s_axil_rresp,

  // EVENTS TO THE CORE, as toggles
  output logic              ctrl_toggle,
  output logic              ctrl_enable,
  output logic              error_toggle,
  output logic [4:0]        error_clear,
  output logic              inject_toggle,
  output logic [1:0]        inject_value,
  output logic              diag_toggle,
  output logic [SEG_W-1:0]  diag_segment,

  // LOAD FIELDS
  output logic [39:0]       data_base,
  output logic [39:0]       summary_base,
  output logic [39:0]       completion_addr,
  output logic [12:0]       segment_limit,

  // SETTINGS USED AS THEY ARE
  output logic [10:0]       live_threshold,
  output logic [12:0]       clean_threshold,
  output logic [12:0]       reserve,
  output logic [19:0]       grace,
  output logic [23:0]       fence_timeout,

  // CORE STATUS, read directly
  input  logic              core_enable,
  input  logic              core_initialised,
  input  logic              cleaner_active,
  input  logic              idle,
  input  logic              bist_done,
  input  logic              bist_fail,
  input  logic [4:0]        error,
  input  logic [1:0]        inject_pending,
  input  logic [38:0]       diag_data,
  input  logic              diag_done,
  input  logic [12:0]       free_count,
  input  logic [31:0]       lookup_count,
  input  logic [31:0]       commit_count,
  input  logic [31:0]       freed_count,
  input  logic [31:0]       copy_count,
  input  logic [31:0]       bist_fail_low,
  input  logic [3:0]        bist_fail_high
);

  // REGISTER INDEX, byte address / 4
  localparam logic [4:0] R_ID              = 5'h00;
  localparam logic [4:0] R_CTRL            = 5'h01;
  localparam logic [4:0] R_STATUS          = 5'h02;
  localparam logic [4:0] R_ERROR           = 5'h03;
  localparam logic [4:0] R_DATA_BASE_LO    = 5'h04;
  localparam logic [4:0] R_DATA_BASE_HI    = 5'h05;
  localparam logic [4:0] R_SUMMARY_BASE_LO = 5'h06;
  localparam logic [4:0] R_SUMMARY_BASE_HI = 5'h07;
  localparam logic [4:0] R_COMPLETION_LO   = 5'h08;
  localparam logic [4:0] R_COMPLETION_HI   = 5'h09;
  localparam logic [4:0] R_SEGMENT_LIMIT   = 5'h0A;
  localparam logic [4:0] R_LIVE_THRESHOLD  = 5'h0B;
  localparam logic [4:0] R_CLEAN_THRESHOLD = 5'h0C;
  localparam logic [4:0] R_RESERVE         = 5'h0D;
  localparam logic [4:0] R_GRACE           = 5'h0E;
  localparam logic [4:0] R_FENCE_TIMEOUT   = 5'h0F;
  localparam logic [4:0] R_ERR_INJECT      = 5'h10;
  localparam logic [4:0] R_DIAG_SEGMENT    = 5'h11;
  localparam logic [4:0] R_DIAG_DATA_LO    = 5'h12;
  localparam logic [4:0] R_DIAG_DATA_HI    = 5'h13;
  localparam logic [4:0] R_FREE_COUNT      = 5'h14;
  localparam logic [4:0] R_LOOKUP_COUNT    = 5'h15;
  localparam logic [4:0] R_COMMIT_COUNT    = 5'h16;
  localparam logic [4:0] R_FREED_COUNT     = 5'h17;
  localparam logic [4:0] R_COPY_COUNT      = 5'h18;
  localparam logic [4:0] R_BIST_FAIL_LO    = 5'h19;
  localparam logic [4:0] R_BIST_FAIL_HI    = 5'h1A;

  localparam logic [31:0] ID_VALUE = 32'h484C5343;

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] value,
                                        input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      merge[8*b +: 8] = strobe[b] ? value[8*b +: 8] : old_value[8*b +: 8];
    end
  endfunction

  function automatic logic mapped(input logic [15:0] address);
    mapped = (address[15:7] == 9'd0) && (address[6:2] <= R_BIST_FAIL_HI);
  endfunction

  logic [39:4] completion_stored;

  assign completion_addr = {completion_stored, 4'd0};

  // WRITE CHANNELS
  // Address and data are held until both have arrived, then written in one
  // cycle. The ready signals drop at once on a lite reset.
  logic        address_held;
  logic        data_held;
  logic        address_open;
  logic        data_open;
  logic [4:0]  write_index;
  logic        write_in_map;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        write_now;
  logic        address_held_next;
  logic        data_held_next;
  logic        write_done;

  assign s_axil_awready = address_open && !block;
  assign s_axil_wready = data_open && !block;
  assign s_axil_bvalid = write_done && !block;
  assign s_axil_bresp = 2'b00;
  assign write_now = address_held && data_held && !write_done;
  assign address_held_next = (address_held && !write_now) || (s_axil_awvalid && s_axil_awready);
  assign data_held_next = (data_held && !write_now) || (s_axil_wvalid && s_axil_wready);

  always_ff @(posedge lite_clk) begin
    if (rst) begin
      address_held <= 1'b0;
      data_held <= 1'b0;
      address_open <= 1'b0;
      data_open <= 1'b0;
      write_done <= 1'b0;
    end else begin
      address_held <= address_held_next;
      data_held <= data_held_next;
      address_open <= !address_held_next;
      data_open <= !data_held_next;
      if (write_now) begin
        write_done <= 1'b1;
      end else if (s_axil_bready) begin
        write_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge lite_clk) begin
    if (s_axil_awvalid && s_axil_awready) begin
      write_index <= s_axil_awaddr[6:2];
      write_in_map <= mapped(s_axil_awaddr);
    end
    if (s_axil_wvalid && s_axil_wready) begin
      write_data <= s_axil_wdata;
      write_strobe <= s_axil_wstrb;
    end
  end

  // REGISTERS
  // Each register merges the strobed bytes with its own value, so a write
  // needs no read of the other registers.
  logic        write_mapped;
  logic [12:0] limit_value;
  logic [10:0] live_value;
  logic [12:0] reserve_value;

  assign write_mapped = write_now && write_in_map;

  // CLAMPS
  always_comb begin
    limit_value = 13'(merge({19'd0, segment_limit}, write_data, write_strobe));
    if (limit_value < 13'd8) begin
      limit_value = 13'd8;
    end else if (limit_value > 13'd4096) begin
      limit_value = 13'd4096;
    end
    live_value = 11'(merge({21'd0, live_threshold}, write_data, write_strobe));
    if (live_value > 11'd768) begin
      live_value = 11'd768;
    end
    reserve_value = 13'(merge({19'd0, reserve}, write_data, write_strobe));
    if (reserve_value < 13'd2) begin
      reserve_value = 13'd2;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (rst) begin
      ctrl_enable <= 1'b0;
      data_base <= '0;
      summary_base <= '0;
      completion_stored <= '0;
      segment_limit <= 13'd4096;
      live_threshold <= 11'd512;
      clean_threshold <= 13'd64;
      reserve <= 13'd4;
      grace <= 20'd4096;
      fence_timeout <= 24'd65536;
      diag_segment <= '0;
      ctrl_toggle <= 1'b0;
      error_toggle <= 1'b0;
      inject_toggle <= 1'b0;
      diag_toggle <= 1'b0;
      error_clear <= '0;
      inject_value <= '0;
    end else if (write_mapped) begin
      case (write_index)
        R_CTRL: begin
          if (write_strobe[0]) begin
            ctrl_enable <= write_data[0];
            ctrl_toggle <= !ctrl_toggle;
          end
        end
        R_ERROR: begin
          if (write_strobe[0]) begin
            error_clear <= write_data[4:0];
            error_toggle <= !error_toggle;
          end
        end
        R_DATA_BASE_LO:    data_base[31:0] <= merge(data_base[31:0], write_data, write_strobe);
        R_DATA_BASE_HI:    data_base[39:32] <= write_strobe[0] ? write_data[7:0] : data_base[39:32];
        R_SUMMARY_BASE_LO: summary_base[31:0] <= merge(summary_base[31:0], write_data, write_strobe);
        R_SUMMARY_BASE_HI: summary_base[39:32] <= write_strobe[0] ? write_data[7:0] : summary_base[39:32];
        R_COMPLETION_LO:   completion_stored[31:4] <= 28'(merge(completion_addr[31:0], write_data, write_strobe) >> 4);
        R_COMPLETION_HI:   completion_stored[39:32] <= write_strobe[0] ? write_data[7:0] : completion_stored[39:32];
        R_SEGMENT_LIMIT:   segment_limit <= limit_value;
        R_LIVE_THRESHOLD:  live_threshold <= live_value;
        R_CLEAN_THRESHOLD: clean_threshold <= 13'(merge({19'd0, clean_threshold}, write_data, write_strobe));
        R_RESERVE:         reserve <= reserve_value;
        R_GRACE:           grace <= 20'(merge({12'd0, grace}, write_data, write_strobe));
        R_FENCE_TIMEOUT:   fence_timeout <= 24'(merge({8'd0, fence_timeout}, write_data, write_strobe));
        R_ERR_INJECT: begin
          if (write_strobe[0]) begin
            inject_value <= write_data[1:0];
            inject_toggle <= !inject_toggle;
          end
        end
        R_DIAG_SEGMENT: begin
          diag_segment <= SEG_W'(merge({20'd0, diag_segment}, write_data, write_strobe));
          diag_toggle <= !diag_toggle;
        end
        default: begin
        end
      endcase
    end
  end

  // READ CHANNEL
  logic        read_open;
  logic        read_done;
  logic [4:0]  read_index;
  logic [31:0] read_value;

  assign s_axil_arready = read_open && !block;
  assign s_axil_rvalid = read_done && !block;
  assign s_axil_rresp = 2'b00;
  assign read_index = s_axil_araddr[6:2];

  always_comb begin
    case (read_index)
      R_ID:              read_value = ID_VALUE;
      R_CTRL:            read_value = {31'd0, ctrl_enable};
      R_STATUS:          read_value = {26'd0, bist_fail, bist_done, idle, cleaner_active, core_initialised, core_enable};
      R_ERROR:           read_value = {27'd0, error};
      R_DATA_BASE_LO:    read_value = data_base[31:0];
      R_DATA_BASE_HI:    read_value = {24'd0, data_base[39:32]};
      R_SUMMARY_BASE_LO: read_value = summary_base[31:0];
      R_SUMMARY_BASE_HI: read_value = {24'd0, summary_base[39:32]};
      R_COMPLETION_LO:   read_value = completion_addr[31:0];
      R_COMPLETION_HI:   read_value = {24'd0, completion_addr[39:32]};
      R_SEGMENT_LIMIT:   read_value = {19'd0, segment_limit};
      R_LIVE_THRESHOLD:  read_value = {21'd0, live_threshold};
      R_CLEAN_THRESHOLD: read_value = {19'd0, clean_threshold};
      R_RESERVE:         read_value = {19'd0, reserve};
      R_GRACE:           read_value = {12'd0, grace};
      R_FENCE_TIMEOUT:   read_value = {8'd0, fence_timeout};
      R_ERR_INJECT:      read_value = {30'd0, inject_pending};
      R_DIAG_SEGMENT:    read_value = {20'd0, diag_segment};
      R_DIAG_DATA_LO:    read_value = diag_data[31:0];
      R_DIAG_DATA_HI:    read_value = {diag_done, 24'd0, diag_data[38:32]};
      R_FREE_COUNT:      read_value = {19'd0, free_count};
      R_LOOKUP_COUNT:    read_value = lookup_count;
      R_COMMIT_COUNT:    read_value = commit_count;
      R_FREED_COUNT:     read_value = freed_count;
      R_COPY_COUNT:      read_value = copy_count;
      R_BIST_FAIL_LO:    read_value = bist_fail_low;
      R_BIST_FAIL_HI:    read_value = {28'd0, bist_fail_high};
      default:           read_value = '0;
    endcase
    if (!mapped(s_axil_araddr)) begin
      read_value = '0;
    end
  end

  always_ff @(posedge lite_clk) begin
    if (rst) begin
      read_open <= 1'b0;
      read_done <= 1'b0;
      s_axil_rdata <= '0;
    end else begin
      if (s_axil_arvalid && s_axil_arready) begin
        read_done <= 1'b1;
        s_axil_rdata <= read_value;
        read_open <= 1'b0;
      end else if (read_done && s_axil_rready) begin
        read_done <= 1'b0;
        read_open <= 1'b1;
      end else begin
        read_open <= !read_done;
      end
    end
  end

endmodule
