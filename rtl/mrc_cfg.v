module mrc_cfg (
  input  wire             clk,
  input  wire             rst_n,
  input  wire [31:0]      cfg_data,
  input  wire             cfg_valid,
  output wire             cfg_ready,
  input  wire [15:0]      joined,
  input  wire [15:0]      misaligned,
  input  wire [15:0]      skipped,
  input  wire             commit_issue,
  input  wire             commit_at_once,
  output wire             commit_eligible,
  output wire             commit_pending,
  output reg  [15:0]      remote_en,
  output reg  [3:0]       carrier_en,
  output reg  [6:0]       rb_count,
  output reg  [4:0]       weight_shift,
  output reg  [15:0]      out_scale,
  output reg  [47:0]      ref_sel,
  output reg  [1:0]       recip_request,
  output reg              recip_write,
  output reg  [7:0]       recip_address,
  output reg  [15:0]      recip_write_data,
  input  wire [1:0]       recip_grant,
  input  wire [15:0]      recip_read_data,
  output reg              response_valid,
  output reg  [39:0]      response_data,
  input  wire             response_taken
);

  localparam [3:0] SYMBOL_MAP = 4'd14;
  localparam [3:0] SYMBOL_UNMAPPED = 4'd15;

  integer p;
  integer c;
  integer s;

  // register file
  reg [3:0] carrier_shadow;
  reg [6:0] rb_shadow;
  reg [15:0] ref_shadow;
  reg [4:0] shift_shadow;
  reg [15:0] scale_shadow;
  reg [15:0] status_misaligned;
  reg [3:0] status_skipped;
  reg status_bad;

  // packet decoder
  reg expect_data;
  reg [11:0] write_address;
  reg read_fetch;
  reg read_hold;
  reg [1:0] read_tag;

  wire busy = response_valid || (|recip_request) || read_fetch || read_hold;

  assign cfg_ready = rst_n && !busy;

  wire accept = cfg_valid && cfg_ready;
  wire [3:0] opcode = cfg_data[31:28];
  wire header = accept && !expect_data;
  wire write_header = header && (opcode == 4'd1);
  wire read_header = header && (opcode == 4'd2);
  wire bad_opcode = header && (opcode != 4'd1) && (opcode != 4'd2);
  wire data_word = accept && expect_data;

  wire [11:0] read_address = cfg_data[11:0];
  wire read_register = read_header && (read_address[11:3] == 9'd0);
  wire read_table = read_header && (read_address[11:8] == 4'd1);

  wire write_remote = data_word && (write_address == 12'h001);
  wire write_carrier = data_word && (write_address == 12'h002);
  wire write_ref = data_word && (write_address == 12'h003);
  wire write_shift = data_word && (write_address == 12'h004);
  wire write_scale = data_word && (write_address == 12'h005);
  wire write_status = data_word && (write_address == 12'h006);
  wire write_table = data_word && (write_address[11:8] == 4'd1);
  wire write_known = write_remote || write_carrier || write_ref || write_shift || write_scale || write_status || write_table;
  wire bad_event = bad_opcode || (data_word && !write_known);

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_data <= 1'b0;
      write_address <= 12'd0;
    end else begin
      if (write_header) begin
        expect_data <= 1'b1;
        write_address <= cfg_data[11:0];
      end else if (data_word) begin
        expect_data <= 1'b0;
      end
    end
  end

  // symbol settings, shadow until a commit
  wire [3:0] symbol_write = {write_scale, write_shift, write_ref, write_carrier};
  reg [3:0] pending;
  reg [2:0] age [0:3];
  reg [3:0] eligible;

  always @* begin
    for (s = 0; s < 4; s = s + 1) begin
      eligible[s] = pending[s] && (age[s] == 3'd7);
    end
  end

  assign commit_eligible = |eligible;
  assign commit_pending = |pending;

  wire [3:0] load = commit_issue ? (commit_at_once ? pending : eligible) : 4'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 4'd0;
      for (s = 0; s < 4; s = s + 1) begin
        age[s] <= 3'd0;
      end
    end else begin
      pending <= (pending & ~load) | symbol_write;
      for (s = 0; s < 4; s = s + 1) begin
        if (symbol_write[s]) begin
          age[s] <= 3'd0;
        end else if (age[s] != 3'd7) begin
          age[s] <= age[s] + 3'd1;
        end
      end
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      remote_en <= 16'd0;
      carrier_shadow <= 4'd0;
      rb_shadow <= 7'd100;
      ref_shadow <= 16'd0;
      shift_shadow <= 5'd0;
      scale_shadow <= 16'd0;
      carrier_en <= 4'd0;
      rb_count <= 7'd100;
      ref_sel <= {36'd0, 12'o4444};
      weight_shift <= 5'd0;
      out_scale <= 16'd0;
    end else begin
      if (write_remote) begin
        remote_en <= cfg_data[15:0];
      end
      if (write_carrier) begin
        carrier_shadow <= cfg_data[3:0];
        rb_shadow <= cfg_data[14:8];
      end
      if (write_ref) begin
        ref_shadow <= {cfg_data[27:24], cfg_data[19:16], cfg_data[11:8], cfg_data[3:0]};
      end
      if (write_shift) begin
        shift_shadow <= cfg_data[4:0];
      end
      if (write_scale) begin
        scale_shadow <= cfg_data[15:0];
      end
      if (load[0]) begin
        carrier_en <= carrier_shadow;
        rb_count <= rb_shadow;
      end
      if (load[1]) begin
        ref_sel <= ref_decoded;
      end
      if (load[2]) begin
        weight_shift <= shift_shadow;
      end
      if (load[3]) begin
        out_scale <= scale_shadow;
      end
    end
  end

  // reference remote of each carrier, seen from each partition, decoded ahead of its register
  reg [47:0] ref_decoded;

  always @* begin
    for (p = 0; p < 4; p = p + 1) begin
      for (c = 0; c < 4; c = c + 1) begin
        ref_decoded[12*p + 3*c + 2] = (ref_shadow[4*c+2 +: 2] == p[1:0]);
        ref_decoded[12*p + 3*c +: 2] = ref_shadow[4*c +: 2];
      end
    end
  end

  // status, an event wins over a clear in the same cycle
  // A partition also holds a disabled remote's misaligned bit while it takes the remote's power back,
  // which is no drop.
  reg [3:0] skipped_any;

  always @* begin
    skipped_any = 4'd0;
    for (p = 0; p < 4; p = p + 1) begin
      skipped_any = skipped_any | skipped[4*p +: 4];
    end
  end

  wire [20:0] status_clear = write_status ? cfg_data[20:0] : 21'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_misaligned <= 16'd0;
      status_skipped <= 4'd0;
      status_bad <= 1'b0;
    end else begin
      status_misaligned <= (status_misaligned & ~status_clear[15:0]) | (misaligned & remote_en);
      status_skipped <= (status_skipped & ~status_clear[19:16]) | skipped_any;
      status_bad <= (status_bad && !status_clear[20]) || bad_event;
    end
  end

  // reciprocal table access, written into both tables, read from the first
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      recip_request <= 2'b00;
      recip_write <= 1'b0;
    end else begin
      if (write_table) begin
        recip_request <= 2'b11;
        recip_write <= 1'b1;
      end else if (read_table) begin
        recip_request <= 2'b01;
        recip_write <= 1'b0;
      end else begin
        recip_request <= recip_request & ~recip_grant;
      end
    end
  end

  always @(posedge clk) begin
    if (write_table) begin
      recip_address <= write_address[7:0];
      recip_write_data <= cfg_data[15:0];
    end else if (read_table) begin
      recip_address <= read_address[7:0];
    end
  end

  // read responses
  reg [31:0] register_value;

  always @* begin
    case (read_address[2:0])
      3'd0: register_value = 32'h4D524301;
      3'd1: register_value = {16'd0, remote_en};
      3'd2: register_value = {17'd0, rb_shadow, 4'd0, carrier_shadow};
      3'd3: register_value = {4'd0, ref_shadow[15:12], 4'd0, ref_shadow[11:8], 4'd0, ref_shadow[7:4], 4'd0, ref_shadow[3:0]};
      3'd4: register_value = {27'd0, shift_shadow};
      3'd5: register_value = {16'd0, scale_shadow};
      3'd6: register_value = {11'd0, status_bad, status_skipped, status_misaligned};
      default: register_value = {16'd0, joined};
    endcase
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_fetch <= 1'b0;
      read_hold <= 1'b0;
      response_valid <= 1'b0;
    end else begin
      read_fetch <= recip_request[0] && recip_grant[0] && !recip_write;
      read_hold <= read_fetch;
      if (read_header && !read_table) begin
        response_valid <= 1'b1;
      end else if (read_hold) begin
        response_valid <= 1'b1;
      end else if (response_taken) begin
        response_valid <= 1'b0;
      end
    end
  end

  always @(posedge clk) begin
    if (read_header) begin
      read_tag <= cfg_data[27:26];
    end
    if (read_register) begin
      response_data <= {2'b00, SYMBOL_MAP, cfg_data[27:26], register_value};
    end else if (read_header && !read_table) begin
      response_data <= {2'b00, SYMBOL_UNMAPPED, cfg_data[27:26], 32'd0};
    end else if (read_hold) begin
      response_data <= {2'b00, SYMBOL_MAP, read_tag, 16'd0, recip_read_data};
    end
  end

endmodule
