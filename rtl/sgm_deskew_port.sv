// Deskew macro of one lane pair with its row pointers and access scheduling.
module sgm_deskew_port (
  input  logic         clk,
  input  logic         rst,
  input  logic [1:0]   row_valid,
  input  logic [511:0] row_data,
  input  logic [1:0]   read_room,
  input  logic [1:0]   flush,
  output logic [1:0]   write_grant,
  output logic [1:0]   read_issue,
  output logic [1:0]   macro_empty,
  output logic [1:0]   last_read,
  output logic [1:0]   read_valid,
  output logic [255:0] read_data
);

  // ROW POINTERS
  logic [4:0] write_row [0:1];
  logic [4:0] read_row [0:1];
  logic [5:0] row_count [0:1];

  // READS IN FLIGHT

  // A lane counts as empty once its last read has passed the macro inputs.
  // A word forwarded from then on reaches the read buffer input register
  // with or after that row, never before it.
  logic [1:0] access_read;    // macro inputs hold a read
  logic [1:0] macro_read;     // macro output holds read data

  // ARBITRATION
  logic [1:0] write_request;
  logic [1:0] read_request;
  logic       write_last;     // lane of the last write
  logic       read_last;      // lane of the last read
  logic       write_any;
  logic       write_lane;
  logic       read_any;
  logic       read_lane;

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      write_request[l] = row_valid[l] & ~flush[l];
      read_request[l] = (row_count[l] != 6'd0) & read_room[l] & ~flush[l];
    end
  end

  // Writes win, and the two lanes alternate when both wait, so a held row
  // waits at most one cycle.
  assign write_any = |write_request;
  assign write_lane = (&write_request) ? ~write_last : write_request[1];
  assign read_any = ~write_any & (|read_request);
  assign read_lane = (&read_request) ? ~read_last : read_request[1];

  always_comb begin
    for (int l = 0; l < 2; l++) begin
      write_grant[l] = write_any & (write_lane == l[0]);
      read_issue[l] = read_any & (read_lane == l[0]);
      macro_empty[l] = (row_count[l] == 6'd0) & ~access_read[l];
      last_read[l] = (row_count[l] == 6'd0) & access_read[l];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_last <= 1'b0;
      read_last <= 1'b0;
    end else begin
      if (write_any) begin
        write_last <= write_lane;
      end
      if (read_any) begin
        read_last <= read_lane;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 2; l++) begin
      if (rst | flush[l]) begin
        write_row[l] <= 5'd0;
        read_row[l] <= 5'd0;
        row_count[l] <= 6'd0;
      end else begin
        if (write_grant[l]) begin
          write_row[l] <= write_row[l] + 5'd1;
        end
        if (read_issue[l]) begin
          read_row[l] <= read_row[l] + 5'd1;
        end
        row_count[l] <= row_count[l] + {5'd0, write_grant[l]} - {5'd0, read_issue[l]};
      end
    end
  end

  // MACRO INPUT REGISTERS
  logic         sram_enable;
  logic         sram_write;
  logic [5:0]   sram_address;
  logic [255:0] sram_write_data;
  logic [255:0] sram_read_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      sram_enable <= 1'b0;
    end else begin
      sram_enable <= write_any | read_any;
    end
    sram_write <= write_any;
    if (write_any) begin
      sram_address <= {write_lane, write_row[write_lane]};
      sram_write_data <= row_data[write_lane * 256 +: 256];
    end else begin
      sram_address <= {read_lane, read_row[read_lane]};
    end
  end

  sgm_sram_64x256 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (sram_write_data),
    .read_data  (sram_read_data)
  );

  // READ PIPELINE

  // The output register loads every cycle so that nothing sits between the
  // macro pins and the flops. A flushed lane's reads are dropped here.
  always_ff @(posedge clk) begin
    if (rst) begin
      access_read <= 2'b00;
      macro_read <= 2'b00;
      read_valid <= 2'b00;
    end else begin
      access_read <= read_issue;
      macro_read <= access_read & ~flush;
      read_valid <= macro_read & ~flush;
    end
    read_data <= sram_read_data;
  end

endmodule
