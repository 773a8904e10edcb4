// Revision settings of the base revision, without the normalizer.
package revision;

    localparam bit          NORMALIZE = 1'b0;
    localparam logic [31:0] ID        = 32'h43504101;

endpackage
