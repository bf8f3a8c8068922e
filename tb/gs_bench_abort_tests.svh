// Abort runs

    task test_aborts();
      model.strict = 1;
    endtask

    task test_abort_resets();
    endtask
