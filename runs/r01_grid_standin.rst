r01: power grid on the stand-in floorplan
=========================================

The floorplan and grid scripts were first run on a throwaway netlist with the real port list and the 16
macros, before the RTL was complete. The first grid joined the M6 straps to the M9 mesh directly and
pdngen stopped:

.. code-block:: text

   [WARNING PDN-0178] Remaining channel (1.0800, 45.3360) - (266.2200, 110.8080) on M6 for nets: VDD, VSS
   [ERROR PDN-0179] Unable to repair all channels.

The error came with the core grid alone and went away when the M8 and M9 mesh was removed. M6 and M8
both run east-west, so the M6 to M9 via stack has to pass the M8 straps, and pdngen cannot repair that
channel. Joining M5 (vertical) to M8 with stacked vias at a cut pitch of 0.114 um, and M8 to M9 alike,
passed, as did M6 to M8 through M7 straps and a grid without M8.

The grid was changed to M5 to M8 and M8 to M9 connections with no M7 straps, so M7 stays free for
signals. check_power_grid then reported every VDD and VSS shape connected. Two smaller faults were fixed
in the same run: the voltage domain must be named CORE for define_pdn_grid (PDN-1032), and a braced
read_sdc command was not substituted (STA-0340).

.. list-table::
   :header-rows: 1

   * - grid
     - pdngen
     - check_power_grid
   * - M6 to M9 stacked
     - PDN-0179
     - not reached
   * - M5 to M8, M8 to M9
     - clean
     - connected
