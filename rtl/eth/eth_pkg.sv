// Constants and the CRC-32 step shared by the Ethernet receive and transmit paths
package eth_pkg;

  // The lint reports the package's constants in any design that lists the
  // package without using it.
  /* verilator lint_off UNUSEDPARAM */

  // register requests
  localparam logic [15:0] REGISTER_PORT  = 16'd5000;
  localparam int          MAX_OPERATIONS = 183;
  localparam int          HEADER_WORDS   = 3;

  // A slot of the request or reply buffer holds three header words and the operations
  localparam int SLOT_WORDS   = 256;
  localparam int BUFFER_DEPTH = 2 * SLOT_WORDS;

  // header word 2 of a slot
  localparam int KIND_ARP = 8;

  // CRC-32 register after data and FCS of a good frame
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;
  /* verilator lint_on UNUSEDPARAM */

  function automatic logic [31:0] crc32_byte(logic [31:0] crc, logic [7:0] data);
    logic [31:0] next = crc;
    for (int i = 0; i < 8; i++)
      next = (next >> 1) ^ ((next[0] ^ data[i]) ? 32'hEDB88320 : 32'h0);
    return next;
  endfunction

endpackage
