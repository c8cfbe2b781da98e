package mem_fault;
  // one faulty bit of one memory: stuck at value, or, with an aggressor word, a coupling fault in which a write that
  // turns the aggressor's bit from value to its inverse sets the faulty bit to value
  bit enabled = 1'b0;
  string memory = "";
  int word = 0;
  int data_bit = 0;
  bit value = 1'b0;
  int aggressor = -1;

  // memory models that take a fault, counted as they start
  int memories = 0;

  // part of the instance path, so that the name holds at RTL and in the flattened netlists
  function automatic bit names(string path);
    for (int i = 0; i + memory.len() <= path.len(); i++)
      if (path.substr(i, i + memory.len() - 1) == memory)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit stuck_at(string path, int address);
    return enabled && aggressor < 0 && address == word && memory.len() > 0 && names(path);
  endfunction

  function automatic bit aggressor_at(string path, int address);
    return enabled && aggressor >= 0 && address == aggressor && memory.len() > 0 && names(path);
  endfunction
endpackage
