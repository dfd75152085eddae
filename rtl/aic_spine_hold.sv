// ============================================================================
// aic_spine_hold.sv : reserved-RE sample store of one layer
// ============================================================================
module aic_spine_hold (
  input  logic        clk,
  input  logic        reset,

  // Writes in the data phase
  input  logic        write,
  input  logic        flush,
  input  logic [7:0]  write_word,
  input  logic [1:0]  write_slot,
  input  logic [39:0] write_sample,

  // Reads in the rerun
  input  logic        read,
  input  logic [7:0]  read_word,
  input  logic [1:0]  read_slot,
  output logic [39:0] read_sample
);

  logic [119:0] word_data;
  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;
  logic [1:0]   issued_slot;
  logic [1:0]   returned_slot;
  logic         word_complete;
  logic         word_partial;

  // Packing, three samples a word
  assign word_complete = write && (write_slot == 2'd2);
  assign word_partial  = flush && (write_slot != 2'd0);

  always_ff @(posedge clk) begin
    if (write) begin
      case (write_slot)
        2'd0:    word_data[39:0]   <= write_sample;
        2'd1:    word_data[79:40]  <= write_sample;
        default: word_data[119:80] <= write_sample;
      endcase
    end
  end

  // Macro input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      sram_enable <= 1'b0;
      sram_write  <= 1'b0;
    end else begin
      sram_enable <= word_complete || word_partial || read;
      sram_write  <= word_complete || word_partial;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      sram_address <= read_word;
    end else begin
      sram_address <= write_word;
    end
  end

  aic_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data ({8'd0, word_data}),
    .read_data  (sram_read_data)
  );

  // Read return
  always_ff @(posedge clk) begin
    issued_slot   <= read_slot;
    returned_slot <= issued_slot;
  end

  // The macro output is valid only in the cycle after a read. The sample is
  // taken from it in that cycle, with no register of its own.
  always_comb begin
    case (returned_slot)
      2'd0:    read_sample = sram_read_data[39:0];
      2'd1:    read_sample = sram_read_data[79:40];
      default: read_sample = sram_read_data[119:80];
    endcase
  end

endmodule
