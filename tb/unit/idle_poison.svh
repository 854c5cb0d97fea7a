// Idle data generator

  // Draw idle data from a generator of its own, so that the traffic's random draws are the
  // same with +poison=0
  int          poison = 1;
  int          poisoned = 0;
  logic [63:0] poison_state = 64'h9E37_79B9_7F4A_7C15;

  initial void'($value$plusargs("poison=%d", poison));

  // Step the xorshift state
  function automatic logic [63:0] poison_draw();
    poison_state = poison_state ^ (poison_state << 13);
    poison_state = poison_state ^ (poison_state >> 7);
    poison_state = poison_state ^ (poison_state << 17);
    return poison_state;
  endfunction
