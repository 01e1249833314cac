Placement regions for the east units
====================================

The routed picture of r18 shows the standard cells in one central block, with the east part of the
core between u_sym and the east band SRAM (u_engine/u_band2) almost empty. This trial pulled the
substitution unit towards u_sym and the two links towards the east pins with inclusive placement
regions, and judged the result at global route against r18, whose placement is the committed one.
It ran the committed stages from the floorplan database on 4 threads, with a copy of the global
placement script that adds the regions before global placement, and stopped after global routing,
repair and antenna repair (ROUTE_STOP=global).

.. list-table:: Regions
   :header-rows: 1

   * - region
     - box (um)
     - cells
     - cell area / box area
   * - u_engine/u_substitution
     - (1800, 1621) to (2300, 2021), below u_sym's capture rows
     - 6,965, 40,394 um²
     - 0.20
   * - u_est_link and u_soft_link
     - (2050, 1091) to (2300, 1450), around the east pins
     - 771, 7,467 um²
     - 0.08

A first attempt with smaller boxes stopped in global placement with GPL-0305, because the placer
counts the two soft blockages over the SRAM channels (49,336 um², outside both boxes) as fixed area
in every region, which left the links' box with negative free area. The boxes above are larger by that
amount. In this OpenROAD version an inclusive region also keeps every other cell out, so clock and
repair buffers for the regions' cells were legalized outside the boxes (202 um of largest move in the
clock tree stage against 28 um in r18).

.. list-table:: Against r18 (logs of the clock tree and routing stages)
   :header-rows: 1

   * - figure
     - r18
     - regions
   * - wire length after detailed placement
     - 4.70 m
     - 5.57 m
   * - setup WNS / TNS after the clock tree stage
     - 0.001 / 0.0 ns
     - -0.221 / -1.1 ns
   * - latest core_clk sink at ss (placement parasitics)
     - 3.054 ns
     - 3.318 ns
   * - gcells over capacity (at the SRAMs / elsewhere)
     - 215 / 0
     - 242 / 1
   * - global-route overflow (met1 / met2 / met3 / met4)
     - 272 (7 / 191 / 21 / 53)
     - 303 (12 / 229 / 28 / 34)
   * - met3 / met4 usage
     - 19.3% / 21.9%
     - 29.0% / 29.6%
   * - global-route wire length
     - 7,267,362 um
     - 8,686,423 um
   * - setup WNS / TNS after repair on global-route parasitics
     - -0.109 / -0.1 ns
     - -0.453 / -4.4 ns
   * - antenna violations found first / diodes inserted
     - 1,679 / 7,125
     - 2,320 / 11,197

The regions made every figure worse after the clock tree stage. The substitution unit has 64 nets to
u_sym but about 1,900 to units in the centre (591 to the operand buffer, 516 to the Cholesky unit,
127 to each lane and 64 to each band SRAM), so pulling it 700 to 900 um north-east stretched those
nets, and the placer dragged the engine east after it (the Cholesky unit's median x from 1,339 to
1,685 um) rather than spreading it. The links already sat at their pins in r18 (medians near
(2154, 1318) and (2288, 1380) um). Binned by 100 um squares, r18's global route peaks at 70% of met3
and 62% of met4 tracks in the centre with a mean of 26 to 27%, and no gcell away from the SRAM
edges is over capacity, so the central block does not limit routing at global route. The overflow
that remains lies on the vertical layers at the SRAMs' pin edges, which regions do not reach.

The regions are not adopted. Not run: detailed routing, the ECO and sign-off of the trial.
