// Result store sizes of the top
package tse_store_pkg;

  localparam int STORE_ENTRIES = 16;
  localparam int STORE_BITS = 4;
  localparam int STORE_SUBBANKS = 4;
  localparam int STORE_ROWS = STORE_ENTRIES / STORE_SUBBANKS;
  localparam int RELEASE_BITS = 3;
  localparam int PREFETCH_SETS = 2;

endpackage
