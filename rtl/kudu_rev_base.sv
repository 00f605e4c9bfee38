// Revision switch of the base revision.
package kudu_rev;

  localparam bit RANGE_FLUSH = 1'b0;

endpackage
