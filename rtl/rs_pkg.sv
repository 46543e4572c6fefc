// ----------------------------------------------------------------------------
// rs_pkg.sv    Reed-Solomon lane types and field arithmetic
// ----------------------------------------------------------------------------

package rs_pkg;

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int         SYNDROMES      = 16;
  localparam int         LOCATOR_TERMS  = 17;
  localparam int         SET_POINTERS   = 16;      // sets written to the lane buffer
  localparam int         POINTER_BITS   = 4;
  localparam int         CONTEXTS       = 3;       // outcome and error store banks
  localparam int         CONTEXT_BITS   = 2;
  localparam int         STORE_ENTRIES  = 16;
  localparam int         RING_WORDS     = 256;
  localparam logic [7:0] FIELD_FEEDBACK = 8'h1D;    // x^8 = x^4 + x^3 + x^2 + 1

  // ==========================================================================
  // Codeword descriptor
  // ==========================================================================

  typedef struct packed {
    logic [2:0] line;
    logic [2:0] sequence_number;
    logic [7:0] length;               // N
    logic [4:0] check_bytes;          // R
    logic [5:0] erasures;             // saturating at 63
  } codeword_info_t;

  // A finished codeword waiting for the key-equation solver
  typedef struct packed {
    logic [SYNDROMES-1:0][7:0] syndrome;
    logic [SYNDROMES-1:0][7:0] erasure_list;
    logic [7:0]                locator_scale;
    codeword_info_t            info;
  } syndrome_set_t;

  // ==========================================================================
  // Multiplier pieces
  // ==========================================================================

  // Byte i holds value * alpha^i
  typedef logic [63:0] multiples_t;

  // The part of a product that depends on one operand only
  function automatic multiples_t field_multiples(logic [7:0] value);
    multiples_t multiples;
    logic [7:0] scaled;
    scaled = value;
    for (int i = 0; i < 8; i++) begin
      multiples[8*i +: 8] = scaled;
      scaled = {scaled[6:0], 1'b0} ^ (scaled[7] ? FIELD_FEEDBACK : 8'h00);
    end
    return multiples;
  endfunction

  function automatic logic [7:0] field_combine(multiples_t multiples, logic [7:0] value);
    logic [7:0] product;
    product = '0;
    for (int i = 0; i < 8; i++)
      if (value[i])
        product ^= multiples[8*i +: 8];
    return product;
  endfunction

  function automatic logic [7:0] field_multiply(logic [7:0] a, logic [7:0] b);
    return field_combine(field_multiples(a), b);
  endfunction

  // alpha^exponent for any integer exponent, for constant operands
  function automatic logic [7:0] alpha_power(int exponent);
    logic [7:0] value;
    value = 8'h01;
    for (int step = 0; step < ((exponent % 255) + 255) % 255; step++)
      value = field_multiply(value, 8'h02);
    return value;
  endfunction

endpackage
