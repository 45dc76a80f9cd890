# Field flash image of release 1.1

`make bitstream` now packs only release 1.1's update image from this tree
and takes the factory image from release 1.0, rebuilt from commit 7c66995
by `flow/factory_image.sh` with that commit's own Makefile and seed 2. We
ran it on a fresh clone of 5ffd3eb with the changed Makefile, flow and
scripts copied in (working tree on top of 5ffd3eb), with an empty `build/`.
The update was packed from the routed design of seed 1 on e8580bd through
`ROUTED=`, because this tree was not routed for these runs:

    make bitstream ROUTED=<folder holding routed.json and rsp_top.config of e8580bd, seed 1>

The machine had a load average of about 20 on 15 cores during the runs.

## Factory rebuild

The first run took 25 min 43 s, nearly all of it in the factory stage
(release 1.0 synthesis 6 min, place and route 19 min with router2 at 267 s,
then its own packing and flash check). The rebuilt bitstream matches every
figure that the release 1.0 record gives:

| Figure | Release 1.0 record | Rebuild |
|---|---|---|
| TRELLIS_COMB, TRELLIS_FF | 39,870, 39,260 | 39,870, 39,260 |
| proc_clk on seed 2 | 102.99 MHz | 102.99 MHz |
| factory bitstream, as the check prints it | 1,133,062 bytes | 1,133,062 bytes |
| release 1.0's own update bitstream | 1,133,071 bytes | 1,133,071 bytes |

No hash of the release 1.0 bitstreams was recorded, so byte equality with
the images in the field cannot be shown. A second rebuild in another clone
gave the same file (sha256 `583083534b99325d6c93345d18d302b86d92c287ed3374cac6c89f366586b1fb`,
1,133,066 bytes), so the flow is repeatable on these tools.

That first run failed at its last step, the size compare. It compared the
file size (1,133,066 bytes) with the record's 1,133,062, but the record's
figure is the slot length that `flash_image.py check` prints, which leaves
out the 4 trailing 0xFF bytes. The compare now sits in the check
(`--factory-bytes`) and counts the same way.

## Flash image

With the factory stage up to date, the second run took 1 min 20 s and a
third 18.5 s (unpacked bitstreams cached). Both checks passed:

    factory: 1133062 bytes from 0x000100 to 0x114b06, device 0x41113043, control 0x40100000, BOOTADDR 0x800000, image_lut R78C89 SLICEB.K0.INIT 1111111111111111
    update: 1161690 bytes from 0x800100 to 0x91bada, device 0x41113043, control 0x40100000, BOOTADDR 0x000000, image_lut R76C81 SLICEB.K0.INIT 0000000000000000
    boot record: erased (no update)
    boot count: 0 (epoch 0, tally 0)
    flash image check: 0 errors

Release 1.0's own `flash_image.py check`, given its RTL and both
bitstreams, printed the same slots and 0 errors. The layout constants match
the controller RTL of both releases, and the two releases' controllers hold
the same record, tally and protection parameters.

The first version of the `image_lut` check read the factory word as
missing. Trellis stores LUT bits inverted, so `ecpunpack` leaves out an INIT
word of all ones. The check now reads a missing word as all ones, and a
missing tile is an error.

## Planted inputs

Each new check was run on a bad input and failed with the expected message.
The good image passed first. The inputs were made in a folder outside the
repository.

| Input | Message |
|---|---|
| one byte flipped in the update slot, no packed bitstreams given | `crc fail, calculated 0x4734 but expecting 0x4236` |
| update packed from the routed configuration without clearing `image_lut` | `update image_lut (R76C81 SLICEB.K0.INIT) is 1111111111111111` |
| release 1.0 packed with `image_lut` cleared, in the factory slot | `factory image_lut (R78C89 SLICEB.K0.INIT) is 0000000000000000` |
| release 1.0 controller with `RECORD_BASE` 24'h40_8000 | `RECORD_BASE 0x408000, layout 0x400000` |
| this tree's layout with the update slot at 0x900000 | its own build refuses: `factory BOOTADDR is 0x800000, must be 0x900000` |
| good image with the update bitstream moved up 1 MiB, release 1.0's check | `update slot has no bitstream preamble` |
| `ecpunpack` not on the path, empty cache | `ecpunpack not found` |
| routed design or release 1.0 RTL missing | `not found`, `RTL not found` |
| commit not in the history, directly and through `make` | `is not in this checkout's history` |
| the right commit in a shallow clone | `is not in this checkout's history` |
| `FACTORY_BYTES=1133063` | `factory bitstream is 1133062 bytes, must be 1133063` |
| factory bitstream deleted while its stamp is up to date | `No such file or directory` |

The image part of `tests/flash/run.sh`, run alone with the changed
`flash_image.py`, passed 12 of 12. The whole script was not run.

## Not run

The update image of this tree's own `make route` was not built, so the
update above is that of e8580bd. The new checks and planted inputs are not
part of CI or of `tests/flash/run.sh`. A factory image built from a commit
that exists but is not release 1.0 would take another 25 minutes and was
not tried. The size compare is what would catch it. Nothing was loaded on
a board.

## Release 1.1 netlist

`make bitstream SEED=2` ran on the clone of the twenty-eighth place and
route (runs/pnr/28_grouped_enables.md), whose RTL is that of commit
87ad107. Its factory stage was copied from the clone of the twenty-sixth
run, where `flow/factory_image.sh` had rebuilt release 1.0 from 7c66995
earlier the same day, and `flow/stage.sh` found it up to date; the factory
bitstream is the same file as both earlier rebuilds.

| Image | Source | Bytes (as the check counts them) | sha256, first 16 digits |
|---|---|---|---|
| factory | 7c66995, seed 2 | 1,133,062 | 583083534b99325d |
| update | 87ad107, seed 2 of the twenty-eighth run | 1,162,761 | 3683aba460557e58 |

    update configuration: R83C88 SLICEB.K0.INIT set to 0000000000000000, every other line as routed
    update: 1162761 bytes from 0x800100 to 0x91bf09, device 0x41113043, control 0x40100000, BOOTADDR 0x000000, image_lut R83C88 SLICEB.K0.INIT 0000000000000000
    flash image check: 0 errors

Release 1.0's own checker on the same flash image also printed
`flash image check: 0 errors`. The same target on seed 3 of the
twenty-sixth run and seed 4 of the twenty-seventh passed as well, with
update images of 1,161,066 and 1,160,701 bytes.
