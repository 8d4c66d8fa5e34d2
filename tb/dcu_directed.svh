  function automatic bit directed_test(string name);
    return 0;
  endfunction

  task automatic run_directed(string name);
  endtask
