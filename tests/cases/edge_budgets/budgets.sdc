set spine_part {
  hreq_data 620 rsp_valid 530 ord_ready 400
}
