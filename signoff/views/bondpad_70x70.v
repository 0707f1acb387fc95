`timescale 1ns/1ps

module bondpad_70x70 (
    input wire pad
);
endmodule
