uhp_chip documents
==================

``uhp_chip`` is the device end of a USB 2.0 KVM extender in IHP SG13G2. It runs a high-speed USB host
through a UTMI+ PHY and carries every transaction to a remote virtual root hub over a forwarded-clock
Ethernet port. These documents describe it for the people who build, verify and integrate it.

* `uhp_chip specification <specification.html>`_ is the plan: units, memories, clocks, resets, the
  latency path, the sustained workload, the floorplan, clock tree, power grid and scan chains.
* `uhp_chip interface <interface.html>`_ gives what is seen at the ports and registers, and the proxy
  protocol, fully enough to verify the chip from outside.
* `Protocol models <protocol_models.html>`_ covers the model checking of the proxy protocol and of the
  channel pipeline.
* `Integration notes <integration.html>`_ give the pinout, clocks, resets, test access, hand-off views and
  power for the people who put the chip on its package and board.
* `Design review <design_review.html>`_ lists the faults found in the plan, their fixes and the tests
  that cover them.

Each page builds on its own with docutils, for example ``python3 -m docutils doc/interface.rst``.
