// Behavioural stand-in for the rings, banks and the readout read port
module ring_standin #(
    parameter WIRES = 8
) (
    input  logic                 clk,
    input  logic                 rst_n,
    input  int                   write_lag,
    input  logic                 grant_enable,
    input  logic                 wr_req,
    input  logic [5:0]           wr_ring,
    input  logic [31:0]          wr_word,
    output logic [4*WIRES*6-1:0] ring_wptr,
    output logic [4*WIRES*7-1:0] ring_fill,
    output logic [4*WIRES-1:0]   ring_write,
    input  logic                 rd_valid,
    input  logic [2:0]           rd_bank,
    input  logic [7:0]           rd_addr,
    input  logic                 rd_urgent,
    output logic                 rd_grant,
    output logic                 rd_rvalid,
    output logic [31:0]          rd_rdata
);

localparam RINGS = 4 * WIRES;
localparam RING = 64;

logic [5:0]  wptr [RINGS];
logic [6:0]  fill [RINGS];
logic [31:0] sram [8][256];

// Ring contents as written, for the expected results
logic [31:0] mirror [RINGS][RING];

int conflicts;
int reads;

genvar r;
generate
    for (r = 0; r < RINGS; r = r + 1) begin : ports
        assign ring_wptr[6*r +: 6] = wptr[r];
        assign ring_fill[7*r +: 7] = fill[r];
        assign ring_write[r] = wr_req && (wr_ring == r);
    end
endgenerate

assign rd_grant = rd_valid && (grant_enable || rd_urgent);

// Write pipeline: the SRAM edge comes write_lag cycles after the grant cycle
logic        write_stage_valid [1:3];
logic [2:0]  write_stage_bank [1:3];
logic [7:0]  write_stage_addr [1:3];
logic [31:0] write_stage_word [1:3];

// Read pipeline: request register (the DUT's), bank register, SRAM edge,
// capture, return register
logic        read_stage_valid [1:3];
logic [2:0]  read_stage_bank;
logic [7:0]  read_stage_addr;
logic [31:0] read_stage_word [2:3];

initial begin
    conflicts = 0;
    reads = 0;
    for (int b = 0; b < 8; b++) begin
        for (int a = 0; a < 256; a++) begin
            sram[b][a] = 32'hxxxxxxxx;
        end
    end
end

always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
        for (int i = 0; i < RINGS; i++) begin
            wptr[i] <= 6'd0;
            fill[i] <= 7'd0;
        end
        for (int s = 1; s <= 3; s++) begin
            write_stage_valid[s] <= 1'b0;
            read_stage_valid[s] <= 1'b0;
        end
        rd_rvalid <= 1'b0;
    end else begin
        logic        edge_write;
        logic [2:0]  edge_bank;
        logic [7:0]  edge_addr;
        logic [31:0] edge_word;
        logic [31:0] sampled;

        // Accepted write
        if (wr_req) begin
            wptr[wr_ring] <= wptr[wr_ring] + 6'd1;
            if (fill[wr_ring] != 7'd64) begin
                fill[wr_ring] <= fill[wr_ring] + 7'd1;
            end
            mirror[wr_ring][wptr[wr_ring]] <= wr_word;
        end
        write_stage_valid[1] <= wr_req;
        write_stage_bank[1] <= wr_ring[2:0];
        write_stage_addr[1] <= {wr_ring[4:3], wptr[wr_ring]};
        write_stage_word[1] <= wr_word;
        for (int s = 2; s <= 3; s++) begin
            write_stage_valid[s] <= write_stage_valid[s-1];
            write_stage_bank[s] <= write_stage_bank[s-1];
            write_stage_addr[s] <= write_stage_addr[s-1];
            write_stage_word[s] <= write_stage_word[s-1];
        end
        edge_write = write_stage_valid[write_lag];
        edge_bank = write_stage_bank[write_lag];
        edge_addr = write_stage_addr[write_lag];
        edge_word = write_stage_word[write_lag];

        // Read: sampled on the same edge as a write of the same word, the
        // data is unknown
        sampled = sram[read_stage_bank][read_stage_addr];
        if (read_stage_valid[1] && edge_write && edge_bank == read_stage_bank && edge_addr == read_stage_addr) begin
            sampled = 32'hxxxxxxxx;
            conflicts++;
        end
        if (edge_write) begin
            sram[edge_bank][edge_addr] = edge_word;
        end

        read_stage_valid[1] <= rd_valid && rd_grant;
        read_stage_bank <= rd_bank;
        read_stage_addr <= rd_addr;
        if (rd_valid && rd_grant) begin
            reads++;
        end
        read_stage_valid[2] <= read_stage_valid[1];
        read_stage_word[2] <= sampled;
        read_stage_valid[3] <= read_stage_valid[2];
        read_stage_word[3] <= read_stage_word[2];
        rd_rvalid <= read_stage_valid[3];
        rd_rdata <= read_stage_word[3];
    end
end

endmodule
