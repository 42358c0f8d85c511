// ============================================================================
// monitor_pipe.sv : spine pipeline between the top registers and a monitor
// ============================================================================

module monitor_pipe
  import ring_pkg::*;
#(
  parameter int STAGES = 3,
  parameter int STOP   = 0
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // top register side
  input  logic                  access_valid,
  input  logic                  access_write,
  input  logic [STOP_WIDTH-1:0] access_stop,
  input  logic [2:0]            access_index,
  input  logic [15:0]           access_data,
  output logic [REG_WIDTH-1:0]  read_data,

  // monitor side
  output logic                  monitor_valid,
  output logic                  monitor_write,
  output logic [2:0]            monitor_index,
  output logic [15:0]           monitor_data,
  input  logic [REG_WIDTH-1:0]  monitor_read_data
);

  logic [STAGES-1:0]                valid;
  logic [STAGES-1:0]                write;
  logic [STAGES-1:0][2:0]           index;
  logic [STAGES-1:0][15:0]          data;
  logic [STAGES-1:0][REG_WIDTH-1:0] read;

  // ==========================================================================
  // Access down the spine
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end
    else begin
      valid <= {valid[STAGES-2:0], access_valid && (access_stop == STOP_WIDTH'(STOP))};
    end
  end

  always_ff @(posedge clk) begin
    write <= {write[STAGES-2:0], access_write};
    index <= {index[STAGES-2:0], access_index};
    data  <= {data[STAGES-2:0], access_data};
  end

  assign monitor_valid = valid[STAGES-1];
  assign monitor_write = write[STAGES-1];
  assign monitor_index = index[STAGES-1];
  assign monitor_data  = data[STAGES-1];

  // ==========================================================================
  // Read data up the spine
  // ==========================================================================

  always_ff @(posedge clk) begin
    read <= {read[STAGES-2:0], monitor_read_data};
  end

  assign read_data = read[STAGES-1];

endmodule
