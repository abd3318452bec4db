# Weight loader testbench

The bench drives one `aq_loader` against the SPI flash model (`tb/models/aq_flash_model.sv`). Three band models stand for the engine bands. Each registers the load bus, stores a write a cycle later and answers with `load_taken` the cycle after, and all three flops are reset with clk_core, as in an engine band. The bench derives from the image the word that every load-bus write must carry, and checks each band's contents after the load.

## Checks

- A good image ends with status done, `cfg_valid` and `image_valid` high, the head kind of the image, the window of its layer 0 on `cfg_width` and `cfg_height`, and every word of the table, weights, parameters and head parameters in every band.
- A refused image ends with status refused, the cause it expects in bits 7:4, and `cfg_valid` and `image_valid` low.
- A clk_core reset asserted while a write is presented gives exactly one dropped answer and a second read of the flash, and the load then completes.
- A clk_core reset between two writes gives no dropped answer and one read of the flash, and the load completes.

## Tests

`make -C tb/loader` builds the bench, writes the images and runs every test in `tests.txt`, ending with `N passed, N failed`. `make -C tb/loader <test>` runs one. Builds go to `build/tbloader/`, or under `AQ_BUILD`. The images are the test network in both head kinds, the full-size classify and locate networks, and the three refused images of `tb/make_case.py refused` (rings that overlap, 4.8 M MAC of tail work, and a cell pitch of 14 in x and 16 in y). `make_images.py` builds the test network's layers at input heights of 60, 8 and 120 with the model's image builder, the height-60 image in both head kinds and with the model's own bound check set aside, so that the loader alone must refuse it (cause 6). The layers after the first have heights that are not multiples of 8 in all three images (30 and 15, 4 and 2, 60 and 30), and only the input height is bound. The range tests take the test network and write values into it with `+plant=section:position:value` (sections `weight`, `shift` and `bias`, positions `first`, `last` or an index), then rebuild the CRC, so that only the value can be refused. The last test runs a good image while expecting cause 8, and must fail.

| Test | Image | Outcome |
|---|---|---|
| loader_height_multiple_8_8 | test network, 16x8 | loaded |
| loader_height_multiple_8_120 | test network layers, 16x120 | loaded |
| loader_height_multiple_8_60 | test network layers, 16x60 | refused, cause 6 |
| loader_height_multiple_8_60_locate | the same, locate head | refused, cause 6 |

Two planted faults are copies of `aq_loader` with one line changed, made under the build folder: the height bound dropped (self_loader_height_unchecked, on the 60 image) and the bound applied to the height of every layer (self_loader_height_every_layer, on the 120 image). Each must fail with its own message.
