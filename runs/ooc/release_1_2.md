# Every unit out of context on the release 1.2 RTL

## RTL of ad0a109

`JOBS=3 make ooc` on main at f7b3169, whose RTL is that of ad0a109 (the
bypass map's banks starting all zero and the capture unit's lane flags),
beside the line-coverage run and the gate-level run on the same machine.
The summary ends "28 passed, 0 failed". Only the clutter filter and the
capture unit differ from the run on e5480d2 below: the clutter filter at
147.1 MHz and 5,756 LUTs (146.0 and 5,769 there) and the capture unit at
194.4 MHz on adc_clk with 477 LUTs and 307 flip-flops (193.9, 464 and
299). Every other row is that run's figure to the digit.

| Unit | Clock | Fmax MHz | Target MHz | LUTs | FFs | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| ddc | proc_clk | 178.1 | 128 | 10006 | 15042 | 2 | 54 |
| pulse_timer | clk | 140.3 | 128 | 978 | 789 | 0 | 0 |
| burst_fit | clk | 162.1 | 128 | 3632 | 1498 | 1 | 2 |
| derotator | clk | 166.8 | 128 | 1222 | 1243 | 0 | 4 |
| corner | proc_clk | 182.2 | 128 | 1206 | 953 | 2 | 0 |
| clutter | clk | 147.1 | 128 | 5756 | 7064 | 46 | 13 |
| moments | clk | 159.4 | 128 | 6532 | 4995 | 6 | 8 |
| framer | clk | 156.3 | 128 | 2236 | 1448 | 1 | 0 |
| capture | adc_clk | 194.4 | 128 | 477 | 307 | 0 | 0 |
| capture | ctrl_clk | 380.5 | 128 | 477 | 307 | 0 | 0 |
| capture | proc_clk | 537.9 | 128 | 477 | 307 | 0 | 0 |
| eth_tx | clk | 192.9 | 167 | 1124 | 544 | 0 | 0 |
| eth_rx | clk | 191.2 | 167 | 407 | 270 | 0 | 0 |
| eth_link | clk | 165.2 | 64 | 1720 | 969 | 0 | 0 |
| eth_alarm | clk | 119.9 | 64 | 623 | 222 | 0 | 0 |
| eth_mdio | clk | 243.7 | 64 | 269 | 93 | 0 | 0 |
| eth_regs | clk | 315.0 | 64 | 454 | 371 | 0 | 0 |
| regbus | clk | 183.2 | 64 | 287 | 126 | 0 | 0 |
| proc_bridge | ctrl_clk | 361.0 | 64 | 306 | 269 | 0 | 0 |
| proc_bridge | proc_clk | 444.0 | 64 | 306 | 269 | 0 | 0 |
| sys_regs | clk | 281.4 | 64 | 352 | 181 | 0 | 0 |
| supervisor | clk | 96.4 | 64 | 614 | 479 | 0 | 0 |
| supervisor | proc_clk | 343.4 | 64 | 614 | 479 | 0 | 0 |
| adc_ctrl | clk | 236.5 | 64 | 275 | 151 | 0 | 0 |
| flash_ctrl | clk | 142.1 | 64 | 1098 | 455 | 0 | 0 |
| flash_ctrl | eth_tx_clk | 1154.7 | 64 | 1098 | 455 | 0 | 0 |
| encoder | clk | 173.4 | 64 | 342 | 214 | 0 | 0 |
| encoder | proc_clk | 575.0 | 64 | 342 | 214 | 0 | 0 |

## RTL of e5480d2

`JOBS=3 make ooc` (flow/ooc_all.sh) in the working tree on top of 240ac3c,
whose RTL is that of e5480d2, beside the line-coverage run and other
top-level simulations on the same machine. Every unit meets its target;
the summary ends "28 passed, 0 failed". The clutter filter takes the heap
placer, as runs/ooc/clutter_heap.md explains. Only the clutter filter and
the derotator changed from release 1.1 (runs/ooc/release_1_1.md): the
clutter filter's checked table load takes it from 5,375 to 5,769 LUTs and
from 140.3 to 146.0 MHz, and the derotator without its settle counter from
164.4 to 166.8 MHz. Every other row is release 1.1's figure to the digit.

| Unit | Clock | Fmax MHz | Target MHz | LUTs | FFs | DP16KD | MULT18X18D |
|---|---|---|---|---|---|---|---|
| ddc | proc_clk | 178.1 | 128 | 10006 | 15042 | 2 | 54 |
| pulse_timer | clk | 140.3 | 128 | 978 | 789 | 0 | 0 |
| burst_fit | clk | 162.1 | 128 | 3632 | 1498 | 1 | 2 |
| derotator | clk | 166.8 | 128 | 1222 | 1243 | 0 | 4 |
| corner | proc_clk | 182.2 | 128 | 1206 | 953 | 2 | 0 |
| clutter | clk | 146.0 | 128 | 5769 | 7064 | 46 | 13 |
| moments | clk | 159.4 | 128 | 6532 | 4995 | 6 | 8 |
| framer | clk | 156.3 | 128 | 2236 | 1448 | 1 | 0 |
| capture | adc_clk | 193.9 | 128 | 464 | 299 | 0 | 0 |
| capture | ctrl_clk | 338.5 | 128 | 464 | 299 | 0 | 0 |
| capture | proc_clk | 442.1 | 128 | 464 | 299 | 0 | 0 |
| eth_tx | clk | 192.9 | 167 | 1124 | 544 | 0 | 0 |
| eth_rx | clk | 191.2 | 167 | 407 | 270 | 0 | 0 |
| eth_link | clk | 165.2 | 64 | 1720 | 969 | 0 | 0 |
| eth_alarm | clk | 119.9 | 64 | 623 | 222 | 0 | 0 |
| eth_mdio | clk | 243.7 | 64 | 269 | 93 | 0 | 0 |
| eth_regs | clk | 315.0 | 64 | 454 | 371 | 0 | 0 |
| regbus | clk | 183.2 | 64 | 287 | 126 | 0 | 0 |
| proc_bridge | ctrl_clk | 361.0 | 64 | 306 | 269 | 0 | 0 |
| proc_bridge | proc_clk | 444.0 | 64 | 306 | 269 | 0 | 0 |
| sys_regs | clk | 281.4 | 64 | 352 | 181 | 0 | 0 |
| supervisor | clk | 96.4 | 64 | 614 | 479 | 0 | 0 |
| supervisor | proc_clk | 343.4 | 64 | 614 | 479 | 0 | 0 |
| adc_ctrl | clk | 236.5 | 64 | 275 | 151 | 0 | 0 |
| flash_ctrl | clk | 142.1 | 64 | 1098 | 455 | 0 | 0 |
| flash_ctrl | eth_tx_clk | 1154.7 | 64 | 1098 | 455 | 0 | 0 |
| encoder | clk | 173.4 | 64 | 342 | 214 | 0 | 0 |
| encoder | proc_clk | 575.0 | 64 | 342 | 214 | 0 | 0 |
