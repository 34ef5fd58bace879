// Hash table of six ways

module fdb_table (
  input  logic           clk,
  input  logic           scan_mode,

  // access from HSH
  input  logic           read,
  input  logic [5:0]     write_ways,
  input  logic [8:0]     bucket,
  input  logic [63:0]    write_data,
  input  logic [53:0]    key,

  // host operands, stable during a command
  input  logic [3:0]     flush_port,
  input  logic           flush_all,
  input  logic [2:0]     read_way,

  // compare results at SEL
  output logic [5:0]     hit,
  output logic [5:0]     used,
  output logic [5:0]     flush,
  output logic           perr,
  output logic [5:0][3:0] port,
  output logic [5:0]     stat,
  output logic [63:0]    word
);

  function automatic logic parity_good(input logic [63:0] data);
    logic good;
    good = 1'b1;
    for (int g = 0; g < 4; g++) begin
      if (^{data[60+g], data[15*g +: 15]}) begin
        good = 1'b0;
      end
    end
    return good;
  endfunction

  // Register at the channel mouth
  logic [5:0]  adr_enable;
  logic [5:0]  adr_write;
  logic        adr_read;
  logic [8:0]  adr_bucket;
  logic [63:0] adr_data;
  logic [53:0] adr_key;
  logic [53:0] rd_key;
  logic [53:0] cmp_key;
  logic [5:0]  adr_way;
  logic [63:0] read_word;
  logic [3:0]  adr_flush_port;
  logic        adr_flush_all;

  always_ff @(posedge clk) begin
    adr_enable <= write_ways | {6{read}};
    adr_write  <= write_ways;
    adr_read   <= read;
    adr_bucket <= bucket;
    adr_data   <= write_data;
    adr_key    <= key;
    rd_key     <= adr_key;
    cmp_key    <= rd_key;
  end

  // Copy the host operands, which hold still from HSH to SEL, to keep their fanout local
  always_ff @(posedge clk) begin
    adr_way        <= 6'd1 << read_way;
    adr_flush_port <= flush_port;
    adr_flush_all  <= flush_all;
  end

  // Place the ways
  logic [5:0][63:0] rdata;

  for (genvar w = 0; w < 6; w++) begin : u_way
    fdb_way_ram u_ram (
      .clk        (clk),
      .scan_mode  (scan_mode),
      .enable     (adr_enable[w]),
      .write      (adr_write[w]),
      .read       (adr_read),
      .address    (adr_bucket),
      .write_data (adr_data),
      .read_data  (rdata[w])
    );
  end

  // Check parity and compare
  logic [5:0] good;
  logic [5:0] valid_good;
  logic [5:0] key_hit;
  logic [5:0] flush_hit;

  always_comb begin
    for (int w = 0; w < 6; w++) begin
      good[w]       = parity_good(rdata[w]);
      valid_good[w] = good[w] & rdata[w][59];
      key_hit[w]    = valid_good[w] & (rdata[w][53:0] == cmp_key);
      flush_hit[w]  = valid_good[w] & ~rdata[w][58] & (adr_flush_all | (rdata[w][57:54] == adr_flush_port));
    end
  end

  always_ff @(posedge clk) begin
    hit   <= key_hit;
    used  <= valid_good;
    flush <= flush_hit;
    perr  <= ~&good;
    for (int w = 0; w < 6; w++) begin
      port[w] <= rdata[w][57:54];
      stat[w] <= rdata[w][58];
    end
  end

  // Pick the read word with the one-hot way, an AND-OR behind the memories rather than a multiplexer tree
  always_comb begin
    read_word = '0;
    for (int w = 0; w < 6; w++) begin
      read_word = read_word | (adr_way[w] ? rdata[w] : 64'd0);
    end
  end

  always_ff @(posedge clk) begin
    word <= read_word;
  end

endmodule
