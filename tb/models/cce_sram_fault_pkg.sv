// Stuck-at-1 read-data fault for the macro models
package cce_sram_fault_pkg;

  // End of a macro instance's hierarchical name, empty for no fault
  string stuck_path = "";
  int stuck_bit = 0;

  function automatic bit path_matches(string path);
    int start;
    if (stuck_path.len() == 0 || stuck_path.len() > path.len()) begin
      return 1'b0;
    end
    start = path.len() - stuck_path.len();
    return path.substr(start, path.len() - 1) == stuck_path;
  endfunction

endpackage
