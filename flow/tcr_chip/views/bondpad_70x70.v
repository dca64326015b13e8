// Bond pad of the platform
module bondpad_70x70 (
    input wire pad
);
endmodule
