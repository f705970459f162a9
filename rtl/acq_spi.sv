// SPI register slave
module acq_spi (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        spi_sck,
  input  logic        spi_csn,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        reg_write,
  output logic        reg_read,
  output logic [6:0]  reg_addr,
  output logic [15:0] reg_wdata,
  input  logic [15:0] reg_rdata
);

  logic        sck_sync;
  logic        csn_sync;
  logic        mosi_sync;
  logic        sck_last;
  logic        csn_last;
  logic        sck_rise;
  logic        sck_fall;
  logic        csn_rise;
  logic        selected;

  logic [4:0]  bit_count;
  logic        read_flag;
  logic [15:0] shift;
  logic        load_pending;
  logic        miso_next;

  // synchronize the pins
  acq_sync_bit u_sck (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_sck),
    .q     (sck_sync)
  );

  acq_sync_bit u_csn (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_csn),
    .q     (csn_sync)
  );

  acq_sync_bit u_mosi (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (spi_mosi),
    .q     (mosi_sync)
  );

  // detect edges
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      sck_last <= 1'b0;
      csn_last <= 1'b1;
    end else begin
      sck_last <= sck_sync;
      csn_last <= csn_sync;
    end

  assign selected = !csn_sync;
  assign sck_rise = selected && sck_sync && !sck_last;
  assign sck_fall = selected && !sck_sync && sck_last;
  assign csn_rise = csn_sync && !csn_last;

  // count bits up to 25, so that any length other than 24 is seen
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      bit_count <= 5'd0;
    else if (!selected)
      bit_count <= 5'd0;
    else if (sck_rise && bit_count != 5'd25)
      bit_count <= bit_count + 5'd1;

  // command byte: read flag and address
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      read_flag <= 1'b0;
      reg_addr <= 7'd0;
    end else if (sck_rise && bit_count == 5'd0) begin
      read_flag <= mosi_sync;
    end else if (sck_rise && bit_count < 5'd8) begin
      reg_addr <= {reg_addr[5:0], mosi_sync};
    end

  // fetch read data after the eighth bit, then load it
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n) begin
      reg_read <= 1'b0;
      load_pending <= 1'b0;
    end else begin
      reg_read <= sck_rise && bit_count == 5'd7 && read_flag;
      load_pending <= reg_read;
    end

  // shift data in on rising edges and out through the top bit
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      shift <= 16'd0;
    else if (load_pending)
      shift <= reg_rdata;
    else if (sck_rise && bit_count >= 5'd8)
      shift <= {shift[14:0], mosi_sync};

  assign reg_wdata = shift;

  // Take bit 15 from the read data in the cycle that loads the shift
  // register, because with the high level sampled only twice the eighth
  // falling edge is seen in that cycle.
  assign miso_next = load_pending ? reg_rdata[15] : shift[15];

  // change the output after falling edges of a read
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      spi_miso <= 1'b0;
    else if (!selected)
      spi_miso <= 1'b0;
    else if (sck_fall && read_flag && bit_count >= 5'd8 && bit_count < 5'd24)
      spi_miso <= miso_next;

  // commit a write when chip select rises after exactly 24 bits
  always_ff @(posedge clk or negedge rst_n)
    if (!rst_n)
      reg_write <= 1'b0;
    else
      reg_write <= csn_rise && bit_count == 5'd24 && !read_flag;

endmodule
