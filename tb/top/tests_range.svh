  // An image whose first weight byte is -128 is loaded in mid traffic. The loader must refuse
  // it with cause 11 and hold the engines, and the right image then loads and runs.
  task automatic test_loader_refuse_range();
    bit [31:0] value;
    byte unsigned image[$];
    int rows_held;
    longint start;

    // Streams drop while the image is invalid, as in a reload (acknowledge loss and overflow)
    error_allowed = '{default: 4'b0110};
    wait_first_records(6'h3F);

    phase = "loader range";
    image = good_image;
    image[top_image.weight_offset] = 8'h80;
    reseal(image);
    u_flash.image = image;
    start = $time;
    reg_write(LOADER_CONTROL, 1);
    value = 32'h1;
    for (int polls = 0; polls < 1000 && (value[0] || !value[2]) && !value[1]; polls++) begin
      #20us;
      reg_read(LOADER_STATUS, value);
    end
    if (!value[2] || value[8] || value[7:4] != 4'd11)
      tb_error($sformatf("image with a weight of -128: loader status %08x, expected refused with cause 11",
                         value));
    else $display("NOTE: image with a weight of -128 refused, loader status %08x", value);

    // No stream runs and no row is written while the image is refused
    wait_frames(0.5);
    rows_held = top_board.rows.size();
    wait_frames(1.5);
    reg_read(STREAM_STATUS, value);
    if (value[5:0] != 0) tb_error($sformatf("STREAM_STATUS %02x with the image refused", value[5:0]));
    if (top_board.rows.size() != rows_held)
      tb_error($sformatf("%0d rows begun with the image refused", top_board.rows.size() - rows_held));
    excuse_all(start - DEADLINE, $time);

    u_flash.image = good_image;
    reg_write(LOADER_CONTROL, 1);
    wait_loaded(60000);
    excuse_all(start - DEADLINE, $time);
  endtask
