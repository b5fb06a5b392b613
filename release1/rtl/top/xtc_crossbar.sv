// -----------------------------------------------------------------------------
// xtc_crossbar.sv : port-to-line map and its inverse
// -----------------------------------------------------------------------------
module xtc_crossbar #(
  parameter int WIDTH   = 32,
  parameter bit INVERSE = 1'b0
) (
  input  logic [7:0]         port_map,
  input  logic [4*WIDTH-1:0] in_data,
  output logic [4*WIDTH-1:0] out_data
);

  // port_map[2v+1:2v] names the port that line v takes.
  for (genvar k = 0; k < 4; k++) begin : g_out
    logic [1:0] select;

    if (INVERSE) begin : g_inverse
      always_comb begin
        select = 2'd3;
        for (int v = 2; v >= 0; v--) begin
          if (port_map[2*v +: 2] == 2'(k)) begin
            select = 2'(v);
          end
        end
      end
    end else begin : g_forward
      assign select = port_map[2*k +: 2];
    end

    assign out_data[WIDTH*k +: WIDTH] = in_data[WIDTH*select +: WIDTH];
  end

endmodule
