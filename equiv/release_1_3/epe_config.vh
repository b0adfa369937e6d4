// taps per edge, 6 to 8; the shape entry keeps eight byte lanes whatever the count
localparam integer TAPS = 8;
