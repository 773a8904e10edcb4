// Revision settings of the final revision, with centerburst normalization.
package revision;

    localparam bit          NORMALIZE = 1'b1;
    localparam logic [31:0] ID        = 32'h43504102;

endpackage
