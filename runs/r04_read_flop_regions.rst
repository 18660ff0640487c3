r04 and r05: read flops kept at the SRAM pins
=============================================

The floorplan check showed that the SRAM read-capture flops sat far from their macros' pins
(median 220 to 670 um, worst 1.9 mm at the odd capture memory), because the placer pulls each
flop toward its loads and macro placement leaves soft blockages that fill the cell channels in front
of the pin edges. Timing still met (SRAM read paths at +0.2 ns at global route), but the plan puts
these flops next to the pins.

r04 removed the soft blockages and gave each wrapper's read flops an inclusive region 30 um deep in
front of its macro's pin edge. r05 kept the blockages and added only the regions. The flops moved
close (median 68 to 138 um), but global routing failed in both::

    [INFO GRT-9038] Overflow: 17153 tracks on 7230 gcell edges, 2824 edges short of tracks.
    violation type: Horizontal congestion ... bbox = (712.8000, 1828.8000) - (720.0000, 1836.0000)

The congestion sits at the east mouths of the two channels between the capture row and the
coefficient memories, which are dead ends with one exit. With the flops in the channel, every read
net and its fan-out leave through that 58 um mouth. Without the regions (r06) the overflow is 54
tracks, which the router clears.

The regions were dropped. The read flops stay where the placer puts them, and their distance to the
pins is reported by the floorplan check as a known weakness. A real fix would widen the channels or
turn the capture row so its pins face the corridor, which changes the floorplan of the plan.
